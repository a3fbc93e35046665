#!/usr/bin/env python3
"""Survey of the kit's output and bidirectional pads for the tap_tdo item.

For every sg13g2_IOPad*Out* and sg13g2_IOPadInOut* cell in the kit's I/O
Liberty at the three sign-off corners, prints the direction and own
capacitance of the pad pin, the largest load index of its delay tables and
the load it would carry with the specification's 10 pF board load. Reads
the kit in place and writes nothing. Exits 1 when a file or a pad pin
attribute is missing, rather than printing a partial table.

    python3 scripts/pad_survey.py [--board-pf 10]
"""
import argparse
import os
import re
import sys

CORNERS = ["sg13g2_io_slow_1p08V_3p0V_125C.lib",
           "sg13g2_io_typ_1p2V_3p3V_25C.lib",
           "sg13g2_io_fast_1p32V_3p6V_m40C.lib"]


def cells(text):
    """Yield (name, body) for each cell group of a Liberty file."""
    starts = [(m.start(), m.group(1))
              for m in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)]
    for k, (pos, name) in enumerate(starts):
        end = starts[k + 1][0] if k + 1 < len(starts) else len(text)
        yield name, text[pos:end]


def pad_pin(name, body):
    """Direction, own capacitance and largest table load of the pin 'pad'."""
    m = re.search(r'pin\s*\(\s*"?pad"?\s*\)\s*\{', body)
    if not m:
        raise ValueError(f"{name}: no pin pad")
    pin = body[m.end():]
    direction = re.search(r'direction\s*:\s*"?(\w+)', pin)
    cap = re.search(r'\bcapacitance\s*:\s*([0-9.eE+-]+)', pin)
    loads = re.findall(r'index_2\s*\(\s*"([^"]*)"\s*\)', pin)
    if not (direction and cap and loads):
        raise ValueError(f"{name}: pin pad lacks direction, capacitance or delay tables")
    top = max(float(x) for idx in loads for x in idx.split(","))
    return direction.group(1), float(cap.group(1)), top


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--board-pf", type=float, default=10.0)
    args = ap.parse_args()
    libdir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                          "ihp-sg13g2", "libs.ref", "sg13g2_io", "lib")
    print(f"{'corner':34s} {'cell':24s} {'pad pin':8s} {'own pF':>7s} "
          f"{'tables to pF':>12s} {'load pF':>8s} within")
    for lib in CORNERS:
        path = os.path.join(libdir, lib)
        try:
            text = open(path).read()
        except OSError as err:
            sys.exit(f"pad-survey: {err}")
        unit = re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)', text)
        if not unit:
            sys.exit(f"pad-survey: {lib}: capacitive_load_unit is not (1, pf)")
        seen = 0
        for name, body in cells(text):
            if not re.match(r"sg13g2_IOPad(Tri)?Out\d+mA$|sg13g2_IOPadInOut\d+mA$", name):
                continue
            try:
                direction, own, top = pad_pin(name, body)
            except ValueError as err:
                sys.exit(f"pad-survey: {lib}: {err}")
            load = args.board_pf + own
            print(f"{lib[:-4]:34s} {name:24s} {direction:8s} {own:7.3f} {top:12.1f} "
                  f"{load:8.3f} {'yes' if load <= top else 'no'}")
            seen += 1
        if seen != 9:
            sys.exit(f"pad-survey: {lib}: {seen} output and bidirectional pads, 9 expected")


if __name__ == "__main__":
    main()
