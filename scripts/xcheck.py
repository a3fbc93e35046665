#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import PAD_MODELS, ROOT, Netlist, fill_template, flow_settings, simulate, sram_models, write_models, write_netlist

TEMPLATE = ROOT / "tests/xcheck/xcheck_tb.v"

# chip outputs that control the board or the converters
OUTPUTS = ["up_adc_clk", "up_dac_clk", "dn_adc_clk", "dn_dac_clk", "spi_miso", "irq"] + \
          [f"{side}_dac_d[{bit}]" for side in ("up", "dn") for bit in range(12)]

# registers by their own name, without the unit's path and the bit
REGISTER_QUERIES = {
    "state": r"(^|_)(state|mode|phase|busy|running|pending|armed)$",
    "request": r"(^|_)(req|ack|done|valid|start|claim|go|toggle)$",
}
MACRO_ENABLES = r"^[AB]_(MEN|WEN|REN|BIST_EN|BIST_MEN|BIST_WEN|BIST_REN)$"

# outputs that may carry memory data, which no reset clears, with the reason; none so far
EXEMPT = {}


def register(name):
    """Unit path and register name of a flop instance (u_core.u_fft.busy$_DFF_PN0_ gives u_core.u_fft, busy)."""
    base = re.sub(r"\$.*$", "", name)
    base = re.sub(r"\[\d+\]$", "", base)
    unit, _, own = base.rpartition(".")
    return unit, own


def escaped(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


def query(netlist, cells):
    """Every signal under test, as (label, Verilog expression)."""
    signals = [(f"output {name}", name) for name in OUTPUTS if name not in EXEMPT]
    signals.append(("output tap_tdo", "((tap_tdo === 1'bz) ? 1'b0 : tap_tdo)"))
    pad = netlist.instances.get("u_pad_tap_tdo")
    if pad is None or "c2p_en" not in pad[1]:
        sys.exit("xcheck: the netlist has no pad u_pad_tap_tdo with an enable")
    signals.append(("tap_tdo enable", "dut.u_pad_tap_tdo.c2p_en"))

    counts = {label: 0 for label in REGISTER_QUERIES}
    counts["clock"] = 0
    clock_nets = set()
    for name, (master, pins, _) in sorted(netlist.instances.items()):
        cell = cells.get(master)
        # one register on each net of the clock tree, so that a branch with an unknown clock shows
        clock = pins.get("CLK")
        if cell and cell["ff"] and clock and clock not in clock_nets:
            clock_nets.add(clock)
            signals.append((f"clock {clock.lstrip(chr(92))} at {name}", f"dut.{escaped(name)}.CLK"))
            counts["clock"] += 1
        if cell and cell["ff"] and "Q" in pins:
            unit, own = register(name)
            for label, pattern in REGISTER_QUERIES.items():
                if unit.startswith("u_core.") and re.search(pattern, own):
                    signals.append((f"{label} {name}", f"dut.{escaped(name)}.Q"))
                    counts[label] += 1
                    break
        elif master.startswith("RM_IHPSG13"):
            for pin in sorted(pins):
                if re.match(MACRO_ENABLES, pin):
                    signals.append((f"enable {name}.{pin}", f"dut.{escaped(name)}.{pin}"))
                    counts["enable"] = counts.get("enable", 0) + 1
    return signals, counts


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the synthesized chip through its reset.")
    parser.add_argument("--netlist", help="netlist to simulate (default: the flow's 1_synth.v)")
    parser.add_argument("--odb", help="layout whose netlist is simulated instead, such as the final database")
    parser.add_argument("--out", default="build/checks/xcheck")
    parser.add_argument("--reset-cycles", type=int, default=32)
    parser.add_argument("--settle", type=int, default=8, help="clk cycles after reset before the first check")
    parser.add_argument("--window", type=int, default=400, help="clk cycles checked")
    parser.add_argument("--fault-reset", metavar="PATTERN",
                        help="tie high the reset of the first flop whose name matches, to see the check fail")
    args = parser.parse_args()

    settings = flow_settings("FLOW_OUT", "SLOW_LIBS", "MACROS", "CLOCK_PERIOD_PS")
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    if args.odb:
        odb = ROOT / args.odb
        if not odb.exists():
            sys.exit(f"xcheck FAIL: no layout {args.odb}")
        print(f"layout {args.odb}")
        netlist_path = out / "layout_netlist.v"
        write_netlist(odb, netlist_path, settings["SLOW_LIBS"], out / "write_verilog.log")
    else:
        netlist_path = ROOT / (args.netlist or f"{settings['FLOW_OUT']}/1_synth.v")
        if not netlist_path.exists():
            sys.exit(f"xcheck FAIL: no netlist {netlist_path.relative_to(ROOT)}")
    print(f"netlist {netlist_path.relative_to(ROOT)}")
    netlist = Netlist(netlist_path)
    cells = write_models(settings["SLOW_LIBS"].split()[0], out / "cells.v", netlist.masters())
    signals, counts = query(netlist, cells)

    if args.fault_reset:
        victim = next((name for name, (master, pins, _) in sorted(netlist.instances.items())
                       if "RESET_B" in pins and re.search(args.fault_reset, name)), None)
        if victim is None:
            sys.exit(f"xcheck: no flop with a reset matches {args.fault_reset}")
        broken = out / "xcheck_netlist_broken.v"
        broken.write_text(netlist.with_pin(victim, "RESET_B", "1'b1"))
        print(f"fault: reset of {victim} tied high")
        netlist_path = broken

    outputs = sum(1 for label, _ in signals if label.startswith("output "))
    print(f"signals {len(signals)}: {outputs} chip outputs, the tdo enable, " +
          ", ".join(f"{count} {label}" for label, count in counts.items()))
    probes = "\n".join(f"    assign probe[{index}] = {expression};" for index, (_, expression) in enumerate(signals))
    checks = "\n".join(f"            if (probe[{index}] !== 1'b0 && probe[{index}] !== 1'b1) report({index}, \"{label}\");"
                       for index, (label, _) in enumerate(signals))
    bench = out / "xcheck_tb.v"
    fill_template(TEMPLATE, bench, clk_period=int(settings["CLOCK_PERIOD_PS"]) / 1000.0, reset_cycles=args.reset_cycles,
                  settle=args.settle, window=args.window, signals=len(signals), probes=probes, checks=checks)
    sources = [out / "cells.v", PAD_MODELS] + sram_models(settings["MACROS"]) + [netlist_path, bench]
    output = simulate(out, sources, "xcheck_tb", out / "xcheck_sim.log", defines=["FUNCTIONAL"])
    results = [line for line in output.splitlines() if line.startswith(("XCHECK", "MISS", "before reset"))]
    misses = [line for line in results if line.startswith("MISS")]
    print("\n".join([line for line in results if line.startswith("before")] + misses[:40] +
                    ([f"and {len(misses) - 40} more in {out / 'xcheck_sim.log'}"] if len(misses) > 40 else []) +
                    [line for line in results if line.startswith("XCHECK")]))
    passed = any(line.startswith("XCHECK PASS") for line in results)
    if not results:
        print(f"MISS the simulation ended without a verdict; see {out / 'xcheck_sim.log'}")
    print("xcheck " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
