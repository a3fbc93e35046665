#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

COLUMNS = ["number", "side", "name", "cell", "direction", "x_um", "y_um", "domain", "load_pf"]
SUPPLY_CELLS = {"sg13g2_IOPadVdd": ("VDD", "core"), "sg13g2_IOPadVss": ("VSS", "core"),
                "sg13g2_IOPadIOVdd": ("IOVDD", "io"), "sg13g2_IOPadIOVss": ("IOVSS", "io")}
PAD_CELL = re.compile(r"^sg13g2_IOPad")
BOND_CELL = re.compile(r"^bondpad_")

# clockwise from the north-west corner: each side in the order of the numbers and the coordinate that sorts it
SIDE_ORDER = [("north", "x", False), ("east", "y", True), ("south", "x", True), ("west", "y", False)]
ROTATED = {"E", "W", "FE", "FW"}


def fail(message):
    sys.exit(f"pad-table FAIL: {message}")


def lef_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components with their places, the pins' directions, and the net on each component pin."""
    components, pins, nets = {}, {}, {}
    units, die, section, statement = None, None, None, ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) == 3:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            # a statement runs from its dash to its semicolon, over as many lines as it takes
            if words[0] == "-":
                statement = ""
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            name = unescape(parts[1])
            if section == "COMPONENTS":
                place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if place:
                    components[name] = {"master": parts[2], "x": float(place[1]), "y": float(place[2]),
                                        "orient": place[3]}
            elif section == "PINS":
                direction = re.search(r"\+ DIRECTION (\w+)", statement)
                use = re.search(r"\+ USE (\w+)", statement)
                pins[name] = {"direction": direction[1].lower() if direction else "",
                              "use": use[1] if use else "SIGNAL"}
            elif section in ("SPECIALNETS", "NETS"):
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]):
                    if instance != "PIN":
                        nets[(unescape(instance), pin)] = name
            statement = ""
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    return units, die, components, pins, nets


def centre(component, sizes, units):
    if component["master"] not in sizes:
        fail(f"no LEF size for {component['master']}")
    width, height = sizes[component["master"]]
    if component["orient"] in ROTATED:
        width, height = height, width
    return component["x"] / units + width / 2, component["y"] / units + height / 2


def side_of(point, die):
    x, y = point
    gaps = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser(description="Pad order and bonding table from the final DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the pad cells and the bond pad")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--load-pf", type=float, default=10.0, help="board load of every output")
    args = parser.parse_args()

    if not Path(args.def_file).exists():
        fail(f"no DEF {args.def_file}")
    sizes = lef_sizes(args.lef)
    units, die_dbu, components, pins, nets = read_def(args.def_file)
    die = tuple(value / units for value in die_dbu)

    pads = {name: item for name, item in components.items() if PAD_CELL.match(item["master"])}
    bonds = {name: item for name, item in components.items() if BOND_CELL.match(item["master"])}
    if not pads:
        fail(f"{args.def_file} has no pad cells")
    if len(bonds) != len(pads):
        fail(f"{len(pads)} pad cells and {len(bonds)} bond pads")

    # each pad's bond pad is the nearest one on the net of its pad pin, or on its supply
    rows, taken = [], set()
    for name, pad in pads.items():
        net = SUPPLY_CELLS[pad["master"]][0] if pad["master"] in SUPPLY_CELLS else nets.get((name, "pad"))
        if net is None:
            fail(f"{name} has no net on its pad pin")
        pad_centre = centre(pad, sizes, units)
        choices = [bond for bond in bonds if nets.get((bond, "pad")) == net and bond not in taken]
        if not choices:
            fail(f"{name} has no bond pad on net {net}")
        bond = min(choices, key=lambda other: sum((a - b) ** 2 for a, b in zip(centre(bonds[other], sizes, units), pad_centre)))
        taken.add(bond)
        x, y = centre(bonds[bond], sizes, units)
        if side_of((x, y), die) != side_of(pad_centre, die):
            fail(f"{name} and its bond pad {bond} stand on different sides")

        if pad["master"] in SUPPLY_CELLS:
            signal, domain = SUPPLY_CELLS[pad["master"]]
            direction, load = "supply", ""
        else:
            if net not in pins or pins[net]["use"] != "SIGNAL":
                fail(f"{name} drives net {net}, which is no signal port")
            signal, domain = net, "io"
            direction = pins[net]["direction"]
            load = f"{args.load_pf:g}" if direction == "output" else ""
        rows.append({"instance": name, "side": side_of((x, y), die), "name": signal, "cell": pad["master"],
                     "direction": direction, "x": x, "y": y, "domain": domain, "load_pf": load})

    ordered = []
    for side, axis, descending in SIDE_ORDER:
        ordered += sorted((row for row in rows if row["side"] == side), key=lambda row: row[axis], reverse=descending)
    for number, row in enumerate(ordered, start=1):
        row["number"] = number

    with open(args.csv, "w", newline="") as stream:
        stream.write(f"# generated by scripts/pad_table.py (make pad-table) from {args.def_file}\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(COLUMNS)
        for row in ordered:
            writer.writerow([row["number"], row["side"], row["name"], row["cell"], row["direction"],
                             f"{row['x']:.3f}", f"{row['y']:.3f}", row["domain"], row["load_pf"]])

    write_rst(args.rst, ordered, die, args.def_file)
    counts = {side: sum(1 for row in ordered if row["side"] == side) for side, _, _ in SIDE_ORDER}
    print(f"pad-table: {len(ordered)} pads from {args.def_file} (" + ", ".join(f"{side} {count}" for side, count in counts.items())
          + f"), written to {args.csv} and {args.rst}")


def write_rst(path, rows, die, def_file):
    supplies = {"core": "core supply", "io": "I/O supply"}
    lines = [
        "===========================",
        "Pad order and bonding table",
        "===========================",
        "",
        f"This table is generated from ``{def_file}`` by ``scripts/pad_table.py``",
        "(``make pad-table``), which writes the same rows to ``doc/pads.csv``.",
        "Neither file is edited by hand.",
        "",
        f"The die is {die[2] - die[0]:.2f} by {die[3] - die[1]:.2f} um. Pad 1 is the westernmost pad of the",
        "north side, at the north-west corner, and the numbers run clockwise: the",
        "north side from west to east, the east side from north to south, the south",
        "side from east to west and the west side from south to north. The position",
        "of a pad is the centre of its bond pad in um from the south-west corner of",
        "the die.",
        "",
        "Signal pads switch at the I/O supply (IOVDD and IOVSS). The supply pads are",
        "marked in the domain column: a core supply pad carries VDD or VSS of the",
        "core, and an I/O supply pad carries IOVDD or IOVSS of the pad drivers. The",
        "board load is the specification's 10 pF on every output, and an input has",
        "none.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Pad",
        "     - Side",
        "     - Signal",
        "     - Cell",
        "     - Direction",
        "     - x (um)",
        "     - y (um)",
        "     - Domain",
        "     - Load (pF)",
    ]
    for row in rows:
        supply = row["direction"] == "supply"
        name = f"**{row['name']}**" if supply else f"``{row['name']}``"
        domain = supplies[row["domain"]] if supply else "I/O"
        cells = [str(row["number"]), row["side"], name, f"``{row['cell']}``", row["direction"],
                 f"{row['x']:.3f}", f"{row['y']:.3f}", domain, row["load_pf"]]
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}".rstrip() for cell in cells[1:]]
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
