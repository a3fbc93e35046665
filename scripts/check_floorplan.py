"""Floorplan and scan targets of the placed design and of the flow settings.

Run under OpenROAD's Python: openroad -python scripts/check_floorplan.py --settings flow/settings.mk --flow build/flow
"""

import argparse
import csv
import math
import sys
import os
import re

import odb

# pads of each side, by the port or supply they carry
SIDES = {
    "north": {"count": 21, "ports": ["up_adc_d", "up_adc_clk", "spi_", "irq"], "supplies": {"VDD": 1, "VSS": 1, "IOVDD": 1}},
    "south": {"count": 21, "ports": ["dn_adc_d", "dn_adc_clk", "tap_"], "supplies": {"VDD": 1, "VSS": 1, "IOVSS": 1}},
    "west": {"count": 21, "ports": ["up_dac_d", "up_dac_clk", "clk", "rst_n"], "supplies": {"VDD": 2, "VSS": 2, "IOVDD": 1, "IOVSS": 1}},
    "east": {"count": 19, "ports": ["dn_dac_d", "dn_dac_clk", "test_mode", "scan_en"], "supplies": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1}},
}
# the side of every signal pad
PORT_SIDES = {
    **{f"up_adc_d[{bit}]": "north" for bit in range(12)}, "up_adc_clk": "north",
    "spi_sck": "north", "spi_cs_n": "north", "spi_mosi": "north", "spi_miso": "north", "irq": "north",
    **{f"up_dac_d[{bit}]": "west" for bit in range(12)}, "up_dac_clk": "west", "clk": "west", "rst_n": "west",
    **{f"dn_dac_d[{bit}]": "east" for bit in range(12)}, "dn_dac_clk": "east", "test_mode": "east", "scan_en": "east",
    **{f"dn_adc_d[{bit}]": "south" for bit in range(12)}, "dn_adc_clk": "south",
    "tap_tck": "south", "tap_tms": "south", "tap_tdi": "south", "tap_trst_n": "south", "tap_tdo": "south",
}
PAD_TABLE_COLUMNS = ["number", "side", "name", "cell", "direction", "x_um", "y_um", "domain", "load_pf"]
SUPPLY_PADS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
MACRO_ORIENTS = {"u_up_rxbuf": "R0", "u_up_txbuf": "R0", "u_up_tones": "MX", "u_arq_down_buf": "R0",
                 "u_dn_rxbuf": "MX", "u_dn_txbuf": "MX", "u_dn_tones": "R0", "u_arq_up_buf": "MX"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = ["Metal1", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Report:
    """A miss whose key stands in signoff/pending is printed as open and does not fail the check."""

    def __init__(self, pending):
        self.failed = 0
        self.passed = 0
        self.open = 0
        self.pending = pending

    def check(self, ok, what, detail=""):
        key = "floorplan_" + re.sub(r"[^a-z0-9]+", "_", what.lower()).strip("_")
        listed = not ok and key in self.pending
        print(f"{'pass' if ok else 'open' if listed else 'FAIL'}  {what}" + (f": {detail}" if detail else "") + (f" [{key}]" if not ok else ""))
        if ok:
            self.passed += 1
        elif listed:
            self.open += 1
        else:
            self.failed += 1


def pending_keys(path):
    try:
        return {line.split()[0] for line in open(path) if line.strip() and not line.startswith("#")}
    except FileNotFoundError:
        return set()


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"^\s*([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match[1]] = match[2]
    return values


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return um(block, box.dx()) * um(block, box.dy())


def bbox(inst):
    box = inst.getBBox()
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def keepout_box(block, side_um):
    core = block.getCoreArea()
    size = round(side_um * block.getDbUnitsPerMicron())
    return odb.Rect(core.xMax() - size, core.yMin(), core.xMax(), core.yMin() + size)


def check_settings(report, values):
    report.check(values.get("UTILIZATION_PCT") == "53", "utilization setting", f"{values.get('UTILIZATION_PCT')}% (53% of the whole core)")
    report.check(values.get("KEEPOUT_UM") == "350", "keep-out setting", f"{values.get('KEEPOUT_UM')} um")
    report.check(values.get("SCAN_CHAINS") == "24", "scan chain setting", values.get("SCAN_CHAINS"))
    low, _, high = values.get("ROUTING_LAYERS", "").partition("-")
    report.check(low in SIGNAL_LAYERS and high == "Metal5", "signal routing layers", values.get("ROUTING_LAYERS"))


def check_utilization(report, block, target):
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isPad() or master.getType() in ("COVER", "PAD_SPACER"):
            continue
        size = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.isBlock():
            macros += size
        else:
            cells += size
    core = area(block, block.getCoreArea())
    share = 100.0 * (cells + macros) / core
    report.check(abs(share - target) <= 1.0, "utilization of the whole core with scan flops",
                 f"{share:.2f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, core {core:.0f} um2, target {target}%)")
    return share


def check_keepout(report, block, side_um):
    box = keepout_box(block, side_um)
    cells = [inst.getName() for inst in block.getInsts()
             if not inst.getMaster().isPad() and overlaps(bbox(inst), box)]
    report.check(not cells, "keep-out holds no cell", ", ".join(cells[:5]))
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), box)]
    report.check(not rows, "keep-out holds no row", ", ".join(rows[:5]))
    covered = set()
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        if shape.getTechLayer() is not None and shape.xMin() <= box.xMin() and shape.yMin() <= box.yMin() \
                and shape.xMax() >= box.xMax() and shape.yMax() >= box.yMax():
            covered.add(shape.getTechLayer().getName())
    missing = [layer for layer in SIGNAL_LAYERS if layer not in covered]
    report.check(not missing, "keep-out blocks signal routing on Metal1 to Metal5", "missing " + ", ".join(missing) if missing else "")
    blocked = any(not blockage.isSoft() and blockage.getBBox().xMin() <= box.xMin() and blockage.getBBox().yMax() >= box.yMax()
                  for blockage in block.getBlockages())
    report.check(blocked, "keep-out has a placement blockage")
    wires = []
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if any(overlaps(odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), box)
               for swire in net.getSWires() for shape in swire.getWires()):
            wires.append(net.getName())
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        if wire_enters(wire, box):
            wires.append(net.getName())
    report.check(not wires, "keep-out has no signal wire or via",
                 f"{len(wires)} nets, for example " + ", ".join(wires[:5]) if wires else f"{routed} routed nets outside it")


def wire_enters(wire, box):
    """Whether a routed wire's centre line or one of its vias lies inside the box."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    while (kind := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            last = None
        elif kind in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            start = last or point
            low_x, high_x = sorted((start[0], point[0]))
            low_y, high_y = sorted((start[1], point[1]))
            if low_x < box.xMax() and high_x > box.xMin() and low_y < box.yMax() and high_y > box.yMin():
                return True
            last = point
    return False


def pad_side(block, inst):
    die = block.getDieArea()
    box = bbox(inst)
    x = (box.xMin() + box.xMax()) / 2 - die.xMin()
    y = (box.yMin() + box.yMax()) / 2 - die.yMin()
    width, height = die.dx(), die.dy()
    distances = {"south": y, "north": height - y, "west": x, "east": width - x}
    return min(distances, key=distances.get)


def check_pads(report, block):
    found = {side: {"count": 0, "ports": [], "supplies": {}} for side in SIDES}
    corners = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name == "sg13g2_Corner":
            corners += 1
            continue
        if not name.startswith("sg13g2_IOPad"):
            continue
        side = found[pad_side(block, inst)]
        side["count"] += 1
        if name in SUPPLY_PADS:
            supply = SUPPLY_PADS[name]
            side["supplies"][supply] = side["supplies"].get(supply, 0) + 1
            continue
        term = inst.findITerm("pad")
        net = term.getNet() if term else None
        ports = [bterm.getName() for bterm in net.getBTerms()] if net else []
        side["ports"] += ports
        if not ports:
            report.check(False, f"pad {inst.getName()} reaches a port")
    report.check(corners == 4, "corner cells", str(corners))
    for side, wanted in SIDES.items():
        have = found[side]
        report.check(have["count"] == wanted["count"], f"{side} side pad count", f"{have['count']} (target {wanted['count']})")
        report.check(have["supplies"] == wanted["supplies"], f"{side} side supply pads", f"{have['supplies']} (target {wanted['supplies']})")
        strays = [port for port in have["ports"] if not any(port.startswith(prefix) for prefix in wanted["ports"])]
        report.check(not strays, f"{side} side carries only its interfaces", ", ".join(strays))


def check_macros(report, block, side_um):
    keepout = keepout_box(block, side_um)
    core = block.getCoreArea()
    placed = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        unit = next((unit for unit in MACRO_ORIENTS if name.startswith(f"u_core.{unit}.")), None)
        orient = inst.getOrient()
        box = bbox(inst)
        report.check(unit is not None, f"macro {name} is one of the plan's")
        report.check(orient in ("R0", "MX"), f"macro {name} is only mirrored", orient)
        if unit:
            report.check(orient == MACRO_ORIENTS[unit], f"macro {unit} faces its logic", f"{orient} (plan {MACRO_ORIENTS[unit]})")
        inside = box.xMin() >= core.xMin() and box.yMin() >= core.yMin() and box.xMax() <= core.xMax() and box.yMax() <= core.yMax()
        report.check(inside and not overlaps(box, keepout), f"macro {name} inside the core and out of the keep-out")
        report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"macro {name} fixed", inst.getPlacementStatus())
        placed.append((name, box))
    report.check(len(placed) == 8, "eight macros", str(len(placed)))
    clashes = [f"{a} and {b}" for i, (a, one) in enumerate(placed) for b, two in placed[i + 1:] if overlaps(one, two)]
    report.check(not clashes, "macros do not overlap", "; ".join(clashes))


def sinks(net):
    """Input pins that a net reaches, through the buffers that repair has put on it."""
    found = []
    todo = [net]
    while todo:
        for term in todo.pop().getITerms():
            if not term.isInputSignal():
                continue
            master = term.getInst().getMaster().getName()
            if re.match(r"sg13g2_(buf_\d+|dlygate\w+)$", master) and "u_scan_port" not in term.getInst().getName():
                todo += [out.getNet() for out in term.getInst().getITerms() if out.isOutputSignal() and out.getNet()]
            else:
                found.append(term)
    return found


def scan_input(chain):
    side, bit = ("up", chain) if chain < 12 else ("dn", chain - 12)
    return side, bit, f"u_pad_{side}_adc_d_{bit}"


def trace_chain(block, chain, seen):
    """The flops of one chain from its scan-in pad, and the scan output buffer that it ends on."""
    pad = block.findInst(scan_input(chain)[2])
    if pad is None or pad.findITerm("p2c").getNet() is None:
        return None, None
    net = pad.findITerm("p2c").getNet()
    members = []
    while True:
        reached = sinks(net)
        following = [term.getInst() for term in reached if term.getMTerm().getName() == "SCD"]
        ports = [term.getInst() for term in reached if "u_scan_port" in term.getInst().getName()]
        if len(following) != 1 or following[0].getName() in seen:
            end = ports[0].getName() if len(ports) == 1 and not following else None
            return members, end
        flop = following[0]
        seen.add(flop.getName())
        members.append(flop.getName())
        net = flop.findITerm("Q").getNet()


def check_scan(report, block, chains_wanted):
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")}
    seen = set()
    lengths = []
    for chain in range(chains_wanted):
        side, bit, pad = scan_input(chain)
        members, end = trace_chain(block, chain, seen)
        if members is None:
            report.check(False, f"chain {chain} has its scan-in pad {pad}")
            lengths.append(0)
            continue
        lengths.append(len(members))
        reaches = end is not None and re.search(rf"g_scan_out\\?\[{chain}\\?\]", end)
        report.check(bool(members) and bool(reaches), f"chain {chain} runs from {side}_adc_d[{bit}] to scan output {chain}",
                     f"{len(members)} flops to {end}")
        if members:
            report.check("stage1" not in members[-1], f"chain {chain} ends off a synchronizer's first stage", members[-1])
    report.check(len([n for n in lengths if n]) == chains_wanted, "scan chain count", f"{len([n for n in lengths if n])} (target {chains_wanted})")

    # The longest chain sets the shift cycles of every pattern, so no chain may be longer than an even
    # split allows. A shorter last chain, as the stitching leaves it, costs no test time.
    even = math.ceil(len(flops) / chains_wanted)
    report.check(max(lengths) <= even, "scan chains balanced",
                 f"{min(lengths)} to {max(lengths)} flops, longest at most {even} ({len(flops)} scan flops on {chains_wanted} chains)")
    report.check(seen == flops, "every scan flop on one chain", f"{len(seen)} of {len(flops)}")


def check_layers(report, block):
    above = [net.getName() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")
             and any(layer not in SIGNAL_LAYERS for layer in wire_layers(net))]
    report.check(not above, "signal wires on Metal1 to Metal5 only", ", ".join(above[:5]))
    supply = set()
    for name in ("VDD", "VSS"):
        for swire in block.findNet(name).getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    supply.add(box.getTechLayer().getName())
    report.check(supply <= set(SUPPLY_LAYERS) and {"Metal5", "TopMetal1", "TopMetal2"} <= supply,
                 "grid on Metal5, TopMetal1 and TopMetal2 above the rails", ", ".join(sorted(supply)))


def wire_layers(net):
    wire = net.getWire()
    if wire is None:
        return set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while (kind := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layers.add(decoder.getLayer().getName())
    return layers


def check_topmetal2(report, block):
    """TopMetal2 lines wider than 5 um keep 5 um from a neighbour where they run side by side for over 50 um."""
    shapes = []
    for name in ("VDD", "VSS", "IOVDD", "IOVSS"):
        net = block.findNet(name)
        for swire in net.getSWires() if net else []:
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "TopMetal2":
                    shapes.append(odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    close = 0
    spacing = round(5.0 * block.getDbUnitsPerMicron())
    run = round(50.0 * block.getDbUnitsPerMicron())
    for i, one in enumerate(shapes):
        for two in shapes[i + 1:]:
            wide = min(one.dx(), one.dy()) > spacing or min(two.dx(), two.dy()) > spacing
            if not wide:
                continue
            gap_x = max(two.xMin() - one.xMax(), one.xMin() - two.xMax())
            gap_y = max(two.yMin() - one.yMax(), one.yMin() - two.yMax())
            if gap_x > 0 and gap_y < 0 and 0 < gap_x < spacing and -gap_y > run:
                close += 1
            elif gap_y > 0 and gap_x < 0 and 0 < gap_y < spacing and -gap_x > run:
                close += 1
    report.check(close == 0, "TopMetal2 spacing beside lines wider than 5 um", f"{close} pairs closer than 5 um over 50 um")


def read_pad_table(path):
    """Rows of the pad table, or the reason it can't be read."""
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(line for line in stream if not line.startswith("#"))
            missing = [column for column in PAD_TABLE_COLUMNS if column not in (reader.fieldnames or [])]
            if missing:
                return None, "no column " + ", ".join(missing)
            rows = list(reader)
    except (OSError, csv.Error, UnicodeDecodeError) as error:
        return None, str(error)
    return rows, ""


def port_name(name):
    """A signal name as the ports spell it, from the port or the pad instance (up_adc_d[3] or u_pad_up_adc_d_3)."""
    name = name.strip().strip("`")
    name = re.sub(r"^u_pad_", "", name)
    return re.sub(r"^(up_adc_d|up_dac_d|dn_adc_d|dn_dac_d)_(\d+)$", r"\1[\2]", name)


def check_pad_table(report, rows, problem, path):
    report.check(rows is not None, "pad table read", f"{path}: {problem}" if rows is None else f"{path}, {len(rows)} rows")
    if rows is None:
        return
    unparsed, sides, supplies, unknown = [], {}, {side: {} for side in SIDES}, []
    for line, row in enumerate(rows, start=2):
        side = (row.get("side") or "").strip().lower()
        name = port_name(row.get("name") or "")
        try:
            int(row["number"])
            float(row["x_um"])
            float(row["y_um"])
        except (TypeError, ValueError):
            side = ""
        if side not in SIDES or not name:
            unparsed.append(f"line {line}")
            continue
        supply = SUPPLY_PADS.get((row.get("cell") or "").strip().strip("`"))
        if supply is None and name.upper() in SUPPLY_PADS.values():
            supply = name.upper()
        if supply:
            supplies[side][supply] = supplies[side].get(supply, 0) + 1
        elif name in PORT_SIDES:
            sides.setdefault(name, []).append(side)
        else:
            unknown.append(name)
    report.check(not unparsed, "pad table rows parse", ", ".join(unparsed[:5]))
    report.check(not unknown, "pad table names only ports and supplies", ", ".join(unknown[:5]))
    missing = [port for port in PORT_SIDES if port not in sides]
    repeated = [port for port, found in sides.items() if len(found) > 1]
    report.check(not missing and not repeated, "pad table holds each signal pad once",
                 "; ".join(part for part in ("missing " + ", ".join(missing[:5]) if missing else "",
                                             "repeated " + ", ".join(repeated[:5]) if repeated else "") if part)
                 or f"{len(sides)} signal pads")
    wrong = [f"{port} {' and '.join(found)} (specification {PORT_SIDES[port]})" for port, found in sides.items()
             if any(side != PORT_SIDES[port] for side in found)]
    report.check(not wrong, "pad table side of every signal pad", ", ".join(wrong[:5]))
    for side, wanted in SIDES.items():
        report.check(supplies[side] == wanted["supplies"], f"pad table {side} side supply pads",
                     f"{supplies[side]} (target {wanted['supplies']})")


def plant(fault, block, sized, side_um, pad_rows):
    """One fault in the layout or pad table read, so that the check is seen to fail on it."""
    box = keepout_box(block, side_um)
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType().startswith("CORE") and inst.isPlaced()]
    if fault == "keepout-cell":
        cells[0].setLocation((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        print(f"fault: {cells[0].getName()} moved into the keep-out")
    elif fault == "keepout-wire":
        net = next(net for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getITerms())
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire.create(net))
        encoder.newPath(block.getTech().findLayer("Metal3"), "ROUTED")
        middle = (box.yMin() + box.yMax()) // 2
        encoder.addPoint(box.xMin() - 10000, middle)
        encoder.addPoint(box.xMin() + 10000, middle)
        encoder.end()
        print(f"fault: a Metal3 wire of {net.getName()} runs 10 um into the keep-out")
    elif fault == "macro-orient":
        macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
        macro.setPlacementStatus("PLACED")
        macro.setOrient("R180")
        macro.setPlacementStatus("FIRM")
        print(f"fault: {macro.getName()} turned to R180")
    elif fault == "pad-side":
        north = block.findInst("u_pad_up_adc_d_0")
        east = block.findInst("u_pad_dn_dac_d_0")
        location = east.getLocation()
        north.setPlacementStatus("PLACED")
        north.setLocation(location[0], location[1])
        print("fault: u_pad_up_adc_d_0 moved onto the east side")
    elif fault == "utilization":
        removed = [inst for inst in sized.getInsts() if inst.getMaster().getType().startswith("CORE")][::2]
        for inst in removed:
            odb.dbInst.destroy(inst)
        print(f"fault: {len(removed)} cells taken out of the synthesized layout")
    elif fault == "scan-balance":
        # the first flop of chain 1 moves to the end of chain 0
        seen = set()
        tail, tail_end = trace_chain(block, 0, seen)
        head, _ = trace_chain(block, 1, seen)
        first, second = (block.findInst(name) for name in head[:2])
        output = block.findInst(tail_end).findITerm("A")
        second.findITerm("SCD").disconnect()
        second.findITerm("SCD").connect(block.findInst(scan_input(1)[2]).findITerm("p2c").getNet())
        first.findITerm("SCD").disconnect()
        first.findITerm("SCD").connect(block.findInst(tail[-1]).findITerm("Q").getNet())
        output.disconnect()
        output.connect(first.findITerm("Q").getNet())
        print(f"fault: {first.getName()} moved from the head of chain 1 to the end of chain 0")
    elif fault == "pad-table-side":
        row = next(row for row in pad_rows or [] if port_name(row["name"]) == "up_adc_d[0]")
        row["side"] = "east"
        print("fault: up_adc_d[0] put on the east side in the pad table")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--placed", default="7_place.odb", help="in the flow folder, or a path; final.odb for the routed layout")
    parser.add_argument("--sized", default="5_scan.odb", help="the netlist with scan flops before placement repair")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--pads", help="pad table written from the final layout (doc/pads.csv), compared when given")
    parser.add_argument("--fault", choices=["keepout-cell", "keepout-wire", "macro-orient", "pad-side", "utilization",
                                            "scan-balance", "pad-table-side"],
                        help="plant one fault in the layout or pad table read, to see the check fail")
    args = parser.parse_args()
    report = Report(pending_keys(args.pending))
    values = settings(args.settings)
    placed, sized_path = (name if "/" in name else f"{args.flow}/{name}" for name in (args.placed, args.sized))
    missing = [path for path in (sized_path, placed) if not os.path.exists(path)]
    if missing:
        print(f"FAIL  no layout {missing[0]}")
        sys.stdout.flush()
        os._exit(1)
    check_settings(report, values)
    _, sized = load(sized_path)
    _, block = load(placed)
    print(f"layout {placed}, synthesized layout {sized_path}")
    keepout = float(values.get("KEEPOUT_UM", 350))
    pad_rows, pad_problem = read_pad_table(args.pads) if args.pads else (None, "")
    if args.fault:
        plant(args.fault, block, sized, keepout, pad_rows)
    check_utilization(report, sized, float(values.get("UTILIZATION_PCT", 53)))
    check_keepout(report, block, keepout)
    check_pads(report, block)
    if args.pads:
        check_pad_table(report, pad_rows, pad_problem, args.pads)
    else:
        print("skip  pad table: not compared, since no --pads was given")
    check_macros(report, block, keepout)
    check_scan(report, block, int(values.get("SCAN_CHAINS", 24)))
    check_layers(report, block)
    check_topmetal2(report, block)
    if report.open:
        print(f"{report.open} open, listed in {args.pending}")
    print(f"{report.passed} passed, {report.failed} failed")
    print("check-floorplan " + ("FAIL" if report.failed else "PASS"))
    sys.stdout.flush()
    os._exit(1 if report.failed else 0)


main()
