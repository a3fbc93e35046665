"""Signal wires, vias and port pins above Metal5 on the routed chip, outside the pad cells and bond pads.

Run under OpenROAD's Python: openroad -python scripts/check_top_layer.py --odb build/flow/final.odb
"""

import argparse
import os
import sys

import odb

TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_NETS = {"VDD", "VSS", "IOVDD", "IOVSS"}


class Layers:
    """Which routing layers and vias lie above the top signal layer, by routing level."""

    def __init__(self, tech):
        top = tech.findLayer(TOP_SIGNAL_LAYER)
        if top is None:
            raise LookupError(f"the technology has no layer {TOP_SIGNAL_LAYER}")
        self.level = top.getRoutingLevel()
        self.above = sorted({layer.getName() for layer in tech.getLayers()
                             if layer.getType() == "ROUTING" and layer.getRoutingLevel() > self.level})

    def layer_above(self, layer):
        return layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() > self.level

    def via_above(self, via):
        return self.layer_above(via.getTopLayer())

    def cut_above(self, layer):
        """A cut layer above the top signal layer, found by the routing layer over it."""
        upper = layer.getUpperLayer() if layer is not None else None
        return layer is not None and layer.getType() == "CUT" and self.layer_above(upper)


def pad_boxes(block):
    """Outlines of the pad cells, corner and filler cells and bond pads, whose own metal the kit draws on the top layers."""
    boxes = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isPad() or master.getType().startswith("PAD") or master.getType() == "COVER":
            box = inst.getBBox()
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def on_pad(boxes, x_low, y_low, x_high, y_high):
    """Every corner of the shape on a pad cell or bond pad, so a shape from a bond pad into its abutting pad cell counts."""
    corners = ((x_low, y_low), (x_low, y_high), (x_high, y_low), (x_high, y_high))
    return all(any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes) for x, y in corners)


def wire_shapes(wire):
    """Each segment, patch and via of a routed wire as (kind, layer or via, x_low, y_low, x_high, y_high)."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            shape = step.shape
            corners = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                yield ("via", shape.getTechVia() or shape.getVia(), *corners)
            else:
                yield ("wire", shape.getTechLayer(), *corners)


def box_shape(box):
    """A special wire or pin box as (kind, layer or via, corners)."""
    if box.isVia():
        via = box.getTechVia() or box.getBlockVia()
        return ("via", via, box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return ("wire", box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())


def plant(block, fault):
    """A signal wire on TopMetal1, or a via from Metal5 up to it, near the middle of the core."""
    tech = block.getTech()
    core = block.getCoreArea()
    middle_x, middle_y = (core.xMin() + core.xMax()) // 2, (core.yMin() + core.yMax()) // 2
    step = block.getDbUnitsPerMicron() * 10
    signal = [net for net in block.getNets() if net.getName() not in SUPPLY_NETS and net.getITerms()
              and not net.getBTerms()]
    net = signal[0] if fault == "wire" else signal[1]
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    if fault == "wire":
        encoder.newPath(tech.findLayer("TopMetal1"), "ROUTED")
        encoder.addPoint(middle_x - step, middle_y)
        encoder.addPoint(middle_x + step, middle_y)
        print(f"fault: a 20 um TopMetal1 wire of {net.getName()} in the middle of the core")
    else:
        via = next(via for via in tech.getVias() if via.getBottomLayer().getName() == TOP_SIGNAL_LAYER)
        encoder.newPath(tech.findLayer(TOP_SIGNAL_LAYER), "ROUTED")
        encoder.addPoint(middle_x - step, middle_y + step)
        encoder.addPoint(middle_x, middle_y + step)
        encoder.addTechVia(via)
        print(f"fault: a {TOP_SIGNAL_LAYER} wire of {net.getName()} ends on a {via.getName()} via")
    encoder.end()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/flow/final.odb")
    parser.add_argument("--plant", choices=["wire", "via"], help="write a copy of the layout with one such signal shape above the top layer")
    parser.add_argument("--write", help="the copy's path, with --plant")
    parser.add_argument("--list", type=int, default=10, help="shapes listed at most")
    args = parser.parse_args()

    if not os.path.exists(args.odb):
        print(f"FAIL  no layout {args.odb}")
        print("check-top-layer FAIL")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        print(f"FAIL  {args.odb} holds no design")
        print("check-top-layer FAIL")
        return 1

    if args.plant:
        if not args.write:
            print("FAIL  --plant needs --write")
            return 1
        plant(block, args.plant)
        odb.write_db(db, args.write)
        print(f"wrote {args.write}")
        return 0

    try:
        layers = Layers(db.getTech())
    except LookupError as error:
        print(f"FAIL  {error}")
        print("check-top-layer FAIL")
        return 1
    print(f"layout {args.odb}")
    print(f"above {TOP_SIGNAL_LAYER}: {', '.join(layers.above)} and the vias up to them")
    pads = pad_boxes(block)
    units = block.getDbUnitsPerMicron()

    counts = {"nets": 0, "routed": 0, "wire": 0, "via": 0, "pins": 0}
    on_pads = {"wire": 0, "via": 0, "pin": 0}
    found, unread = [], []
    for net in block.getNets():
        if net.getName() in SUPPLY_NETS:
            continue
        counts["nets"] += 1
        shapes = []
        if net.getWire() is not None:
            counts["routed"] += 1
            shapes += [("", *shape) for shape in wire_shapes(net.getWire())]
        shapes += [("special ", *box_shape(box)) for swire in net.getSWires() for box in swire.getWires()]
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    counts["pins"] += 1
                    shapes.append(("pin ", "pin", box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for prefix, kind, what, *corners in shapes:
            if what is None:
                unread.append(f"{net.getName()}: a {prefix}{kind} shape without its layer at "
                              f"({corners[0] / units:.3f}, {corners[1] / units:.3f}) um")
                continue
            if kind == "via":
                counts["via"] += 1
                above = layers.via_above(what)
            else:
                if kind == "wire":
                    counts["wire"] += 1
                above = layers.layer_above(what) or layers.cut_above(what)
            if not above:
                continue
            if on_pad(pads, *corners):
                on_pads[kind] += 1
                continue
            name = what.getName()
            x_low, y_low, x_high, y_high = (value / units for value in corners)
            found.append(f"{net.getName()}: {prefix}{'via ' + name if kind == 'via' else name + ' ' + kind} "
                         f"at ({x_low:.3f}, {y_low:.3f}) to ({x_high:.3f}, {y_high:.3f}) um")

    print(f"signal nets {counts['nets']} (supplies {', '.join(sorted(SUPPLY_NETS))} left out), routed {counts['routed']}, "
          f"{counts['wire']} wire shapes, {counts['via']} vias, {counts['pins']} port pin shapes")
    if counts["routed"] == 0:
        print("note: no signal net is routed, so only the port pins were looked at")
    print(f"above {TOP_SIGNAL_LAYER} on the pad cells and bond pads: {on_pads['pin']} port pin shapes, "
          f"{on_pads['wire']} wire shapes, {on_pads['via']} vias")
    for line in found[:args.list]:
        print(f"FAIL  {line}")
    for line in unread[:args.list]:
        print(f"FAIL  unread: {line}")
    failed = bool(found or unread)
    print(f"check-top-layer {'FAIL' if failed else 'PASS'}: {len(found)} signal shapes above {TOP_SIGNAL_LAYER} "
          f"outside the pad cells" + (f", {len(unread)} shapes not read" if unread else ""))
    return 1 if failed else 0


# openroad -python turns sys.exit into a traceback and a failing status
status = main()
sys.stdout.flush()
os._exit(status)
