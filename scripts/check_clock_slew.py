#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_LIBS = "ihp-sg13g2/libs.ref"
MACROS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"]
CORNER_PREFIX = {"slow": "slow", "typical": "typ", "fast": "fast"}

# the slew of every pin on a net of the clock network, ports included, once the mode and corner are loaded
SESSION = r"""
foreach library $::check::libraries { read_liberty $library }
read_db $::check::odb
if {$::check::spef ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::check::spef] 1]
    read_spef $::check::spef
    sta::set_path_divider /
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::check::mode
set ::env(SIGNOFF_CORNER) $::check::corner
cd $::check::root
foreach file $::check::sdc { source $file }
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation

set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict lappend sources [get_full_name $source] [get_name $clock] }
}
set out [open $::check::out w]
set nets [sta::find_all_clk_nets]
foreach net $nets {
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} continue
        set clocks {}
        foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
        puts $out "pin [get_full_name $pin] [get_property $pin slew_max] [join $clocks ,] [[[$iterm getInst] getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
        set port [get_ports [$bterm getName]]
        set clocks [expr {[dict exists $sources [$bterm getName]] ? [dict get $sources [$bterm getName]] : {}}]
        puts $out "port [$bterm getName] [get_property $port slew_max] [join $clocks ,] port"
    }
}
close $out
puts "clock nets [llength $nets]"
"""


def read_config(path):
    """Modes and corners of the sign-off configuration, with its included files."""
    config = tomllib.loads(path.read_text())
    merged = {"mode": [], "corner": {}}
    for included in [config.get("include")] if isinstance(config.get("include"), str) else config.get("include", []):
        for corner in tomllib.loads((ROOT / included).read_text()).get("corner", []):
            merged["corner"].setdefault(corner["name"], {}).update(corner)
    for corner in config.get("corner", []):
        merged["corner"].setdefault(corner["name"], {}).update(corner)
    merged["mode"] = [(mode["name"], [ROOT / sdc for sdc in mode["sdc"]]) for mode in config.get("mode", [])]
    return merged


def sdc_commands(path, seen=None):
    """Commands of an SDC and of the SDC files that it sources from the project, as (file, line, text)."""
    seen = set() if seen is None else seen
    if path in seen:
        return
    seen.add(path)
    text = re.sub(r"\\\n", " ", path.read_text())
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split(";#")[0].strip()
        if not line or line.startswith("#"):
            continue
        sourced = re.match(r"^source\s+(\S+)$", line)
        if sourced and (ROOT / sourced[1]).exists() and (ROOT / sourced[1]).suffix == ".sdc":
            yield from sdc_commands(ROOT / sourced[1], seen)
            continue
        yield path, number, line


def clock_limits(sdc_files):
    """Slew limits that bind clock pins, as (value in ns, clock names or None for all, where)."""
    limits = []
    for path in sdc_files:
        for source, number, line in sdc_commands(path):
            if not line.startswith("set_max_transition"):
                continue
            words = line.split()
            value = next((float(word) for word in words[1:] if re.fullmatch(r"[0-9.]+(e-?\d+)?", word)), None)
            where = f"{source.relative_to(ROOT)}:{number}"
            if value is None:
                sys.exit(f"FAIL  {where}: no value in '{line}'")
            if "-data_path" in words and "-clock_path" not in words:
                continue
            named = re.search(r"get_clocks\s+\{?([^\]}]*)", line)
            if "-clock_path" in words or named or "all_clocks" in line or "current_design" in line:
                limits.append((value, named[1].split() if named else None, where))
    return limits


def libraries(corner, signoff_run, mode):
    """The Liberty files that the sign-off session of this mode and corner read, else the kit's at that corner."""
    session = signoff_run / "timing" / mode / corner["name"] / "sta.tcl"
    if session.exists():
        match = re.search(r"^set ::so::libs \[list (.*)\]$", session.read_text(), re.M)
        if match:
            return re.findall(r'"([^"]+)"', match[1])
    kit = Path(os.environ["PDK_ROOT"]) / KIT_LIBS
    prefix = CORNER_PREFIX[corner.get("role", "typical")]
    found = [str(kit / "sg13g2_stdcell/lib" / f"sg13g2_stdcell_{corner['name']}.lib")]
    for macro in MACROS:
        found += sorted(glob.glob(str(kit / "sg13g2_sram/lib" / f"{macro}_{prefix}_*.lib")))[:1]
    found += [os.path.expandvars(extra) for extra in corner.get("extra_lib", [])]
    return found


def tcl_list(items):
    return "[list " + " ".join('"' + str(item).replace("\\", "\\\\").replace('"', '\\"') + '"' for item in items) + "]"


def measure(odb, spef, libs, sdc, mode, corner, folder):
    folder.mkdir(parents=True, exist_ok=True)
    out = folder / "clock_pins.txt"
    out.unlink(missing_ok=True)
    script = folder / "session.tcl"
    script.write_text("namespace eval ::check {}\n"
                      f"set ::check::libraries {tcl_list(libs)}\nset ::check::odb \"{odb}\"\n"
                      f"set ::check::spef \"{spef or ''}\"\nset ::check::sdc {tcl_list(sdc)}\n"
                      f"set ::check::mode {mode}\nset ::check::corner {corner}\nset ::check::root \"{ROOT}\"\n"
                      f"set ::check::out \"{out}\"\n" + SESSION)
    log = folder / "session.log"
    with open(log, "w") as stream:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", str(script)],
                                cwd=folder, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status or not out.exists():
        return None, log
    pins, board = [], []
    for line in out.read_text().splitlines():
        kind, name, slew, clocks, master = line.split(" ")
        entry = (name, float(slew), set(clocks.split(",")) if clocks else set())
        # the board side of a pad and the port carry the board's load and driver, not the tree's
        if kind == "port" or master.startswith("bondpad") or (master.startswith("sg13g2_IOPad") and name.endswith("/pad")):
            board.append(entry)
        else:
            pins.append(entry)
    return pins, board, log


def main():
    parser = argparse.ArgumentParser(description="Worst clock-pin slew in every mode and corner against the SDC's clock-path limit.")
    parser.add_argument("--config", default="signoff/raintree.toml")
    parser.add_argument("--odb", default="build/flow/final.odb")
    parser.add_argument("--spef-dir", default="build/signoff/raintree/parasitics",
                        help="the sign-off run's extracted parasitics, CORNER.spef")
    parser.add_argument("--spef", help="one SPEF for every corner instead, or none to time without wires (a placed layout)")
    parser.add_argument("--mode", action="append", metavar="NAME=SDC[,SDC]", help="instead of the configuration's modes")
    parser.add_argument("--extra-sdc", action="append", default=[], help="read after each mode's own constraints")
    parser.add_argument("--corner", action="append", help="only these corners")
    parser.add_argument("--measure", action="store_true", help="measure where the SDC sets no limit too")
    parser.add_argument("--require-inputs", action="store_true", help="fail on a missing layout or SPEF even with no limit")
    parser.add_argument("--out", default="build/checks/clock_slew")
    args = parser.parse_args()

    config = read_config(ROOT / args.config)
    modes = config["mode"]
    if args.mode:
        modes = [(text.split("=", 1)[0], [ROOT / sdc for sdc in text.split("=", 1)[1].split(",")]) for text in args.mode]
    modes = [(name, files + [ROOT / extra for extra in args.extra_sdc]) for name, files in modes]
    corners = [corner for name, corner in config["corner"].items() if not args.corner or name in args.corner]
    if not modes or not corners:
        print("FAIL  no mode or no corner to time")
        return 1
    missing = [sdc for _, files in modes for sdc in files if not sdc.exists()]
    if missing:
        print(f"FAIL  no constraints {missing[0]}")
        return 1

    limits = {name: clock_limits(files) for name, files in modes}
    for name, files in modes:
        sources = ", ".join(str(sdc.relative_to(ROOT)) for sdc in files)
        if limits[name]:
            for value, clocks, where in limits[name]:
                print(f"mode {name}: clock-path slew limit {value:g} ns on {'clocks ' + ' '.join(clocks) if clocks else 'every clock'} ({where})")
        else:
            print(f"mode {name}: {sources} set no slew limit on clock paths")
    bound = any(limits.values())
    if not bound and not args.measure and not args.require_inputs:
        print("clock-slew PASS, nothing to hold the clock pins to")
        return 0

    odb = ROOT / args.odb
    unwired = args.spef == "none"
    if unwired:
        print("note  no parasitics: the slews are those of the pins' loads alone")
    inputs = [odb] + ([] if unwired else [ROOT / args.spef] if args.spef else [ROOT / args.spef_dir / f"{corner['name']}.spef" for corner in corners])
    absent = [path for path in inputs if not path.exists()]
    if absent:
        for path in absent:
            print(f"{'FAIL' if bound or args.require_inputs else 'note'}  no {path.relative_to(ROOT)}")
        if bound or args.require_inputs:
            print("clock-slew FAIL, not measured")
            return 1
        print("clock-slew PASS, not measured, and no limit is set")
        return 0

    failed = False
    print(f"layout {odb.relative_to(ROOT)}")
    for mode, sdc in modes:
        for corner in corners:
            spef = None if unwired else ROOT / args.spef if args.spef else ROOT / args.spef_dir / f"{corner['name']}.spef"
            libs = libraries(corner, (ROOT / args.spef_dir).parent, mode)
            pins, board, log = measure(odb, spef, libs, sdc, mode, corner["name"], ROOT / args.out / mode / corner["name"])
            if not pins:
                print(f"FAIL  {mode} {corner['name']}: no clock pin was timed; see {log.relative_to(ROOT)}")
                failed = True
                continue
            worst_name, worst_slew, _ = max(pins, key=lambda pin: pin[1])
            over = []
            for name, slew, clocks in pins:
                binding = [value for value, named, _ in limits[mode] if named is None or clocks & set(named)]
                if binding and slew > min(binding) + 1e-6:
                    over.append((slew - min(binding), name, slew, min(binding)))
            line = f"{mode} {corner['name']}: {len(pins)} clock pins, worst {worst_slew * 1000:.0f} ps at {worst_name}"
            if board:
                outside = max(board, key=lambda pin: pin[1])
                line += f" (board side left out, worst {outside[1] * 1000:.0f} ps at {outside[0]})"
            if over:
                excess, name, slew, value = max(over)
                print(f"FAIL  {line}; {len(over)} over the limit, worst {name} {slew * 1000:.0f} ps against {value * 1000:.0f} ps")
                failed = True
            else:
                print(f"{'pass' if limits[mode] else 'note'}  {line}")
    print("clock-slew " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
