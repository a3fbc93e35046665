#!/usr/bin/env python3
import argparse
import itertools
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_VERILOG = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
PAD_MODELS = ROOT / "tests/models/sg13g2_io_pads.v"
TEMPLATE = ROOT / "tests/scan/scan_tb.v"

# flops update this long after their clock edge, so that a flop deeper in the clock tree
# still samples the old value of one nearer the root (the tree has no delay in these models)
CLOCK_TO_Q_NS = 0.1

# masters that have a layout but no function
PHYSICAL = re.compile(r"^(bondpad_\w+|sg13g2_Corner|sg13g2_Filler\d+)$")


def flow_settings(*names):
    script = "include flow/settings.mk\nshow:\n" + "".join(f"\t@echo '{name}=$({name})'\n" for name in names)
    output = subprocess.run(["make", "-s", "--no-print-directory", "-f", "-", "show"], input=script, cwd=ROOT,
                            capture_output=True, text=True, check=True).stdout
    return dict(line.split("=", 1) for line in output.splitlines() if "=" in line)


def newest_layout(flow_out, first_stage=7):
    folder = ROOT / flow_out
    final = folder / "final.odb"
    if final.exists():
        return final
    # stage checkpoints only, not the partial ones that a stage writes on its way (7_place_global)
    staged = []
    for path in folder.glob("*.odb"):
        match = re.match(r"^(\d+)_[a-z]+\.odb$", path.name)
        if match and int(match[1]) >= first_stage:
            staged.append((int(match[1]), path))
    return max(staged)[1] if staged else None


def run(command, log, cwd=ROOT):
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, text=True)
    return result.returncode


def write_netlist(odb, netlist, libraries, log):
    script = netlist.with_suffix(".tcl")
    lines = [f"read_liberty {lib}" for lib in libraries.split()]
    lines += [f"read_db {odb}", f"write_verilog {netlist}"]
    script.write_text("\n".join(lines) + "\n")
    if run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)], log) or not netlist.exists():
        sys.exit(f"openroad could not write {netlist} from {odb}; see {log}")


# liberty

def _groups(text, keyword):
    """Each group `keyword (name) { ... }` in text, as its name, its body and its span."""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{", text):
        depth, index = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            depth += 1 if brace[0] == "{" else -1
            index = brace.end()
        yield match[1].strip(), text[match.end():index - 1], (match.start(), index)


def _top_level(body):
    """body with its nested groups cut out."""
    out, depth = [], 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def _attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match[1].strip() if match else None


def read_cells(liberty):
    text = re.sub(r"\\\n", " ", Path(liberty).read_text())
    cells = {}
    for name, body, _ in _groups(text, "cell"):
        for _, _, (start, end) in list(_groups(body, "test_cell"))[::-1]:
            body = body[:start] + body[end:]
        cell = {"pins": {}, "functions": {}, "three_state": {}, "ff": None, "latch": None,
                "statetable": "statetable" in body}
        for pin, pin_body, _ in _groups(body, "pin"):
            own = _top_level(pin_body)
            cell["pins"][pin] = _attribute(own, "direction")
            if function := _attribute(own, "function"):
                cell["functions"][pin] = function
            if enable := _attribute(own, "three_state"):
                cell["three_state"][pin] = enable
        for kind in ("ff", "latch"):
            for states, group_body, _ in _groups(body, kind):
                cell[kind] = {"states": [state.strip() for state in states.split(",")],
                              **{key: _attribute(group_body, key) for key in
                                 ("clocked_on", "next_state", "clear", "preset", "enable", "data_in",
                                  "clear_preset_var1", "clear_preset_var2")}}
        cells[name] = cell
    return cells


def _tokens(function):
    return re.findall(r"[A-Za-z_][\w]*|[()!'*&+|^]|[01]", function)


def parse_function(function):
    """A liberty function as a Python callable over a dict of 0/1 values, and its inputs in order."""
    tokens, position, inputs = _tokens(function), 0, []

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = lambda values: 1 - inner(values)
        elif token == "(":
            node = either()
            take()
        elif token in ("0", "1"):
            node = lambda values, bit=int(token): bit
        else:
            if token not in inputs:
                inputs.append(token)
            node = lambda values, pin=token: values[pin]
        while peek() == "'":
            take()
            node = lambda values, inner=node: 1 - inner(values)
        return node

    def both():
        node = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            node = lambda values, left=node, right=primary(): left(values) & right(values)
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = lambda values, left=node, right=both(): left(values) ^ right(values)
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = lambda values, left=node, right=exclusive(): left(values) | right(values)
        return node

    tree = either()
    return tree, inputs


def _udp(name, output, inputs, function):
    """A primitive whose output is known exactly when every resolution of its unknown inputs agrees."""
    rows = []
    for combination in itertools.product("01x", repeat=len(inputs)):
        unknown = [index for index, value in enumerate(combination) if value == "x"]
        results = set()
        for fill in itertools.product((0, 1), repeat=len(unknown)):
            values = {pin: int(value) if value != "x" else 0 for pin, value in zip(inputs, combination)}
            for index, bit in zip(unknown, fill):
                values[inputs[index]] = bit
            results.add(function(values))
            if len(results) > 1:
                break
        if len(results) == 1:
            rows.append(f"        {' '.join(combination)} : {results.pop()};")
    header = f"primitive {name} ({output}, {', '.join(inputs)});\n    output {output};\n    input {', '.join(inputs)};\n"
    return header + "    table\n" + "\n".join(rows) + "\n    endtable\nendprimitive\n"


# clock gates are written out here, since their Liberty gives only a state table
CLOCK_GATES = {
    "sg13g2_slgcp_1": ("GATE | SCE", ["GATE", "SCE"]),
    "sg13g2_lgcp_1": ("GATE", ["GATE"]),
}


def _clock_gate(name, enable, pins):
    return f"""module {name} (GCLK, CLK, {', '.join(pins)});
    output GCLK;
    input CLK, {', '.join(pins)};
    reg open;

    always begin
        if (CLK === 1'b0) open = {enable};
        else if (CLK !== 1'b1 && open !== ({enable})) open = 1'bx;
        @(CLK or {' or '.join(pins)});
    end

    assign GCLK = CLK & open;
endmodule
"""


def _sequential(name, cell, udps):
    """A flop or latch with its asynchronous clear and preset, exact about unknown clocks and controls."""
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    group = cell["ff"] or cell["latch"]
    state, state_n = group["states"]
    wires, body = [], []

    def derived(label, function):
        tree, used = parse_function(function)
        primitive = f"{name}__{label}"
        udps.append(_udp(primitive, "out", used, tree))
        wires.append(label)
        body.append(f"    {primitive} u_{label} ({label}, {', '.join(used)});")
        return label

    if cell["ff"]:
        data = derived("next", group["next_state"])
        clock = derived("clock", group["clocked_on"])
    else:
        data = derived("next", group["data_in"])
        clock = derived("clock", group["enable"])
    clear = derived("clear", group["clear"]) if group["clear"] else "1'b0"
    preset = derived("preset", group["preset"]) if group["preset"] else "1'b0"
    both = {"L": "1'b0", "H": "1'b1"}
    both_state = both.get((group["clear_preset_var1"] or "").strip('"'), "1'bx")
    both_state_n = both.get((group["clear_preset_var2"] or "").strip('"'), "1'bx")
    if cell["ff"]:
        update = f"""        if (clock_last === 1'b0 && clock === 1'b1) value = {data};
        else if (clock_last !== clock && ((clock_last === 1'b0 && clock !== 1'b0) || (clock_last !== 1'b1 && clock === 1'b1)))
            value = (value === {data}) ? value : 1'bx;"""
    else:
        update = f"""        if (clock === 1'b1) value = {data};
        else if (clock !== 1'b0) value = (value === {data}) ? value : 1'bx;"""
    events = " or ".join(wire for wire in ("clock", clear, preset, data) if wire in wires)
    lines = [f"module {name} ({', '.join(outputs + inputs)});",
             f"    output {', '.join(outputs)};", f"    input {', '.join(inputs)};",
             f"    wire {', '.join(wires)};", "    reg value, value_n, clock_last;", ""] + body + ["", f"""    // evaluated once before the first event, so that a reset applied at time zero is not missed
    always begin
{update}
        value_n = ~value;
        if ({clear} === 1'b1 && {preset} === 1'b1) begin
            value = {both_state};
            value_n = {both_state_n};
        end else if ({clear} === 1'b1) begin
            value = 1'b0;
            value_n = 1'b1;
        end else if ({preset} === 1'b1) begin
            value = 1'b1;
            value_n = 1'b0;
        end else if ({clear} !== 1'b0 && {preset} === 1'b0) begin
            value = (value === 1'b0) ? 1'b0 : 1'bx;
            value_n = ~value;
        end else if ({preset} !== 1'b0 && {clear} === 1'b0) begin
            value = (value === 1'b1) ? 1'b1 : 1'bx;
            value_n = ~value;
        end else if ({clear} !== 1'b0 || {preset} !== 1'b0) begin
            value = 1'bx;
            value_n = 1'bx;
        end
        clock_last = clock;
        @({events});
    end
""", "    reg {0}, {1};".format(state, state_n),
             f"    always @(value or value_n) begin", f"        {state} <= #{CLOCK_TO_Q_NS} value;",
             f"        {state_n} <= #{CLOCK_TO_Q_NS} value_n;", "    end", ""]
    for pin in outputs:
        function = cell["functions"].get(pin, state).strip()
        if function not in (state, state_n):
            sys.exit(f"{name}: output {pin} is {function}, not one of its states")
        lines.append(f"    assign {pin} = {function};")
    return "\n".join(lines + ["endmodule", ""])


def _combinational(name, cell, udps):
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    sides = [pin for pin, direction in cell["pins"].items() if direction == "inout"]
    ports = outputs + sides + inputs
    lines = [f"module {name}" + (f" ({', '.join(ports)});" if ports else ";")]
    if outputs:
        lines.append(f"    output {', '.join(outputs)};")
    if sides:
        lines.append(f"    inout {', '.join(sides)};")
    if inputs:
        lines.append(f"    input {', '.join(inputs)};")
    for pin in outputs:
        function = cell["functions"].get(pin)
        if not function:
            continue
        tree, used = parse_function(function)
        primitive = f"{name}__{pin}"
        udps.append(_udp(primitive, "out", used, tree) if used else "")
        if not used:
            value = tree({})
            lines.append(f"    assign {pin} = 1'b{value};")
        elif pin in cell["three_state"]:
            disable = cell["three_state"][pin]
            lines.append(f"    wire {pin}_value, {pin}_off;")
            lines.append(f"    {primitive} u_{pin} ({pin}_value, {', '.join(used)});")
            off_tree, off_used = parse_function(disable)
            udps.append(_udp(f"{primitive}_off", "out", off_used, off_tree))
            lines.append(f"    {primitive}_off u_{pin}_off ({pin}_off, {', '.join(off_used)});")
            lines.append(f"    bufif0 ({pin}, {pin}_value, {pin}_off);")
        else:
            lines.append(f"    {primitive} u_{pin} ({pin}, {', '.join(used)});")
    return "\n".join(lines + ["endmodule", ""])


def write_models(liberty, path, netlist_masters=()):
    """Verilog of every cell of the library, from its Liberty functions, plus empty shells of the layout-only masters."""
    cells = read_cells(liberty)
    udps, modules = [], []
    for name, cell in sorted(cells.items()):
        if name in CLOCK_GATES:
            modules.append(_clock_gate(name, *CLOCK_GATES[name]))
        elif cell["statetable"]:
            continue
        elif cell["ff"] or cell["latch"]:
            modules.append(_sequential(name, cell, udps))
        else:
            modules.append(_combinational(name, cell, udps))
    for name, pins in sorted(dict(netlist_masters).items()):
        if PHYSICAL.match(name) and name not in cells:
            ports = f" ({', '.join(sorted(pins))})" if pins else ""
            modules.append(f"module {name}{ports};\n" + "".join(f"    inout {pin};\n" for pin in sorted(pins)) + "endmodule\n")
    header = f"// generated by scripts/scan_shift.py from {Path(liberty).name}\n`timescale 1ns/1ps\n\n"
    Path(path).write_text(header + "\n".join(udp for udp in udps if udp) + "\n" + "\n".join(modules))
    return cells


# netlist

class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.instances = {}
        self.loads = {}
        offset = self.text.index(");") + 2
        body = self.text[offset:]
        pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(body):
            master, name = match[1], match[2].lstrip("\\")
            if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match[3]):
                net = " ".join(net.split())
                if net:
                    pins[pin] = net
            self.instances[name] = (master, pins, (offset + match.start(3), offset + match.end(3)))
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))

    def masters(self):
        found = {}
        for master, pins, _ in self.instances.values():
            found.setdefault(master, set()).update(pins)
        return found

    def with_pin(self, name, pin, net):
        """The netlist's text with one pin of one instance moved to another net."""
        start, end = self.instances[name][2]
        connections = re.sub(rf"\.{pin}\s*\([^()]*\)", lambda _: f".{pin}({net})", self.text[start:end], count=1)
        return self.text[:start] + connections + self.text[end:]


def _pass_through(cells, master):
    """+1 for a buffer, -1 for an inverter, 0 for anything else, with its input and output pins."""
    cell = cells.get(master)
    if not cell or cell["ff"] or cell["latch"] or len(cell["functions"]) != 1:
        return 0, None, None
    output, function = next(iter(cell["functions"].items()))
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    if len(inputs) != 1:
        return 0, None, None
    compact = function.replace(" ", "")
    if compact in (inputs[0], f"({inputs[0]})"):
        return 1, inputs[0], output
    if compact in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'", f"({inputs[0]})'"):
        return -1, inputs[0], output
    return 0, None, None


SCAN_PORT = re.compile(r"^u_core\.g_scan_out\\?\[(\d+)\\?\]\.u_scan_port\.u_buf$")


def _successors(netlist, cells, net, polarity):
    """The scan data inputs and scan ports reached from net through buffers and inverters."""
    found, todo, seen = [], [(net, polarity)], set()
    while todo:
        net, polarity = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            master, pins, _ = netlist.instances[name]
            port = SCAN_PORT.match(name)
            if port and pin == "A":
                found.append(("port", name, int(port[1]), polarity))
                continue
            if pin == "SCD" and "SCE" in pins:
                found.append(("flop", name, None, polarity))
                continue
            kind, input_pin, output_pin = _pass_through(cells, master)
            if kind and pin == input_pin and output_pin in pins:
                todo.append((pins[output_pin], polarity * kind))
    return found


def trace_chains(netlist, cells, chains):
    """Each chain from its scan-in pad to its scan port, or the reason it can't be followed."""
    traced, problems = [], []
    for index in range(chains):
        side, bit = ("up", index) if index < 12 else ("dn", index - 12)
        pad = f"u_pad_{side}_adc_d_{bit}"
        if pad not in netlist.instances or "p2c" not in netlist.instances[pad][1]:
            problems.append(f"chain {index}: no scan-in pad {pad}")
            traced.append(None)
            continue
        net, polarity, members, end = netlist.instances[pad][1]["p2c"], 1, [], None
        seen = set()
        while end is None:
            found = _successors(netlist, cells, net, polarity)
            where = members[-1] if members else pad
            if len(found) != 1:
                detail = "nothing" if not found else ", ".join(entry[1] for entry in found[:4])
                problems.append(f"chain {index}: after {where} the scan path reaches {detail}")
                break
            kind, name, port, polarity = found[0]
            if kind == "port":
                end = port
            elif name in seen:
                problems.append(f"chain {index}: loops at {name}")
                break
            else:
                members.append(name)
                seen.add(name)
                net = netlist.instances[name][1].get("Q")
                if net is None:
                    problems.append(f"chain {index}: {name} has no Q output")
                    break
        if end is None:
            traced.append(None)
            continue
        if end != index:
            problems.append(f"chain {index}: ends at scan port {end}")
        traced.append({"pad": pad, "members": members, "port": end, "invert": polarity < 0})
    return traced, problems


def is_first_stage(name):
    return re.search(r"(^|\.)stage1(\$|\[|$)", name) is not None


def fill_template(template, path, **values):
    """The template with each ${name} replaced; the system tasks keep their own dollar signs."""
    text = re.sub(r"\$\{(\w+)\}", lambda match: str(values[match[1]]), Path(template).read_text())
    Path(path).write_text(text)


def write_bench(path, chains, period_ns):
    longest = max(len(chain["members"]) for chain in chains)
    settings = "\n".join(f"        length[{index}] = {len(chain['members'])};\n"
                         f"        invert[{index}] = 1'b{int(chain['invert'])};" for index, chain in enumerate(chains))
    fill_template(TEMPLATE, path, chains=len(chains), cycles=longest + 128, period=period_ns, settings=settings)


def simulate(folder, sources, top, log, defines=()):
    binary = folder / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", top] + [f"-D{define}" for define in defines] + [str(s) for s in sources]
    if run(command, log.with_suffix(".build.log")):
        sys.exit(f"iverilog could not build {top}; see {log.with_suffix('.build.log')}")
    run(["vvp", "-n", str(binary)], log)
    return log.read_text()


def sram_models(macros):
    base = Path(os.environ["PDK_ROOT"]) / SRAM_VERILOG
    files = [base / f"{macro}.v" for macro in macros.split()]
    return files + [base / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", base / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the stitched layout.")
    parser.add_argument("--odb", help="layout to read (default: final.odb, else the newest stage from placement on)")
    parser.add_argument("--netlist", help="netlist to simulate instead of one written from the layout")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--period-ns", type=float, default=40.0)
    parser.add_argument("--fault", choices=["scan-enable", "scan-balance"],
                        help="tie the scan enable of one flop in the middle of chain 5 low, or move the first flop of "
                             "chain 1 to the end of chain 0, to see the check fail")
    args = parser.parse_args()

    settings = flow_settings("FLOW_OUT", "SLOW_LIBS", "MACROS", "SCAN_CHAINS")
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    chains = int(settings["SCAN_CHAINS"])
    cell_library = settings["SLOW_LIBS"].split()[0]

    if args.netlist:
        netlist_path = ROOT / args.netlist
    else:
        odb = ROOT / args.odb if args.odb else newest_layout(settings["FLOW_OUT"])
        if odb is None or not odb.exists():
            sys.exit(f"scan-shift FAIL: no stitched layout {args.odb or 'in ' + settings['FLOW_OUT']}")
        netlist_path = out / "scan_netlist.v"
        print(f"layout {odb.relative_to(ROOT)}")
        write_netlist(odb, netlist_path, settings["SLOW_LIBS"], out / "write_verilog.log")
    netlist = Netlist(netlist_path)
    cells = write_models(cell_library, out / "cells.v", netlist.masters())
    traced, problems = trace_chains(netlist, cells, chains)

    if args.fault == "scan-enable" and traced[5]:
        victim = traced[5]["members"][len(traced[5]["members"]) // 2]
        broken = out / "scan_netlist_broken.v"
        broken.write_text(netlist.with_pin(victim, "SCE", "1'b0"))
        print(f"fault: scan enable of {victim} (chain 5) tied low")
        netlist = Netlist(broken)
        netlist_path = broken
    elif args.fault == "scan-balance" and traced[0] and traced[1]:
        first, second = traced[1]["members"][:2]
        port = next(name for name in netlist.instances if (match := SCAN_PORT.match(name)) and int(match[1]) == 0)
        moves = [(second, "SCD", netlist.instances[traced[1]["pad"]][1]["p2c"]),
                 (first, "SCD", netlist.instances[traced[0]["members"][-1]][1]["Q"]),
                 (port, "A", netlist.instances[first][1]["Q"])]
        broken = out / "scan_netlist_broken.v"
        for name, pin, net in moves:
            # an escaped name ends at white space
            broken.write_text(netlist.with_pin(name, pin, net + " " if net.startswith("\\") else net))
            netlist = Netlist(broken)
        print(f"fault: {first} moved from the head of chain 1 to the end of chain 0")
        netlist_path = broken
        traced, problems = trace_chains(netlist, cells, chains)

    flops = [(name, master) for name, (master, _, _) in netlist.instances.items() if master in cells and cells[master]["ff"]]
    scan_flops = [name for name, master in flops if "SCD" in cells[master]["pins"]]
    plain_flops = [name for name, master in flops if "SCD" not in cells[master]["pins"]]
    on_chains = {name for chain in traced if chain for name in chain["members"]}
    unchained = [name for name in scan_flops if name not in on_chains]
    lengths = [len(chain["members"]) if chain else 0 for chain in traced]

    # the longest chain sets the shift cycles, so none may be longer than an even split of the scan flops
    longest_allowed = math.ceil(len(scan_flops) / chains)
    print(f"scan flops {len(scan_flops)}, on chains {len(on_chains)}, plain flops {len(plain_flops)}")
    print(f"chains {sum(1 for chain in traced if chain)} of {chains}, lengths {min(lengths)} to {max(lengths)} "
          f"(at most {longest_allowed}, an even split)")
    for index, chain in enumerate(traced):
        if chain:
            print(f"  chain {index:2d}: {len(chain['members']):4d} flops, {chain['pad']} to scan port {chain['port']}, "
                  f"last {chain['members'][-1] if chain['members'] else '-'}" + (", inverting" if chain["invert"] else ""))
    if unchained:
        problems.append(f"{len(unchained)} scan flops are on no chain, for example {unchained[0]}")
    long_chains = [index for index, chain in enumerate(traced) if chain and len(chain["members"]) > longest_allowed]
    if long_chains:
        problems.append(f"{len(long_chains)} chains over {longest_allowed} flops, longest {max(lengths)}, so the chains are not balanced")
    for index, chain in enumerate(traced):
        if chain and chain["members"] and is_first_stage(chain["members"][-1]):
            problems.append(f"chain {index}: ends on the synchronizer first stage {chain['members'][-1]}")
    if not any(chain and chain["members"] and is_first_stage(chain["members"][-1]) for chain in traced):
        print("no chain ends on a synchronizer first stage")

    failed = bool(problems)
    complete = [chain for chain in traced if chain]
    if len(complete) == chains:
        bench = out / "scan_tb.v"
        write_bench(bench, complete, args.period_ns)
        sources = [out / "cells.v", PAD_MODELS] + sram_models(settings["MACROS"]) + [netlist_path, bench]
        output = simulate(out, sources, "scan_tb", out / "scan_sim.log", defines=["FUNCTIONAL"])
        results = [line for line in output.splitlines() if line.startswith(("SHIFT", "MISS"))]
        print("\n".join(results[:40]))
        if not any(line.startswith("SHIFT PASS") for line in results):
            failed = True
            problems.append("the shift simulation failed" + ("" if results else f"; see {out / 'scan_sim.log'}"))
    else:
        problems.append("not simulated, since some chains could not be traced")

    for problem in problems:
        print(f"MISS {problem}")
    print("scan-shift " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
