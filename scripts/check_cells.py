"""Placed standard cells of the layout against the planned count.

Run under OpenROAD's Python: openroad -python scripts/check_cells.py --flow build/flow
"""

import argparse
import os
import re
import sys
from pathlib import Path

import odb

# layout-only row cells, by master name; decap and fill share the LEF class CORE SPACER
DECAP = re.compile(r"^sg13g2_decap_")
FILL = re.compile(r"^sg13g2_fill_")
PLACED = {"PLACED", "FIRM", "LOCKED", "FIXED", "COVER"}


def layout(flow, given):
    if given:
        return Path(given)
    final = Path(flow) / "final.odb"
    if final.exists():
        return final
    staged = [(int(match[1]), path) for path in Path(flow).glob("*.odb")
              if (match := re.match(r"^(\d+)_[a-z]+\.odb$", path.name)) and int(match[1]) >= 7]
    return max(staged)[1] if staged else None


def classify(inst, spare_prefix):
    master = inst.getMaster()
    kind = master.getType()
    name = master.getName()
    if master.isBlock():
        return "macro"
    if master.isPad() or kind.startswith("PAD") or kind == "COVER":
        return "pad"
    if not kind.startswith("CORE"):
        return "other"
    if DECAP.match(name):
        return "decap"
    if FILL.match(name) or kind == "CORE_SPACER":
        return "fill"
    if kind == "CORE_WELLTAP":
        return "tap"
    if inst.getName().startswith(spare_prefix):
        return "spare"
    return "cell"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--odb", help="layout to count (default: final.odb, else the newest stage from placement on)")
    parser.add_argument("--planned", type=int, default=81809, help="the specification's planned size")
    parser.add_argument("--estimate", type=int, default=33000, help="the statement of work's estimate, printed for comparison")
    parser.add_argument("--tolerance-pct", type=float, default=5.0)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--by-master", action="store_true", help="list the counted cells by master")
    args = parser.parse_args()

    path = layout(args.flow, args.odb)
    if path is None or not path.exists():
        print(f"MISS no placed layout {args.odb or 'in ' + args.flow}")
        print("check-cells FAIL")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        print(f"MISS {path} holds no design")
        print("check-cells FAIL")
        return 1

    groups, masters, unplaced = {}, {}, []
    for inst in block.getInsts():
        group = classify(inst, args.spare_prefix)
        groups[group] = groups.get(group, 0) + 1
        if group == "cell":
            masters[inst.getMaster().getName()] = masters.get(inst.getMaster().getName(), 0) + 1
            if inst.getPlacementStatus() not in PLACED:
                unplaced.append(inst.getName())

    count = groups.get("cell", 0)
    deviation = 100.0 * (count - args.planned) / args.planned
    print(f"layout {path}")
    print(f"placed_cells {count} (planned {args.planned}, {deviation:+.1f}%)")
    print(f"{count / args.estimate:.2f} times the statement of work's estimate of {args.estimate}")
    print("left out: " + ", ".join(f"{groups.get(group, 0)} {group}" for group in ("fill", "decap", "tap", "spare", "pad", "macro", "other")))
    flops = sum(number for name, number in masters.items() if re.match(r"^sg13g2_s?df", name))
    buffers = sum(number for name, number in masters.items() if re.match(r"^sg13g2_(buf|inv|dlygate)", name))
    diodes = sum(number for name, number in masters.items() if name == "sg13g2_antennanp")
    print(f"of which {flops} flops, {buffers} buffers, inverters and delay cells, {diodes} antenna diodes")
    if args.by_master:
        for name, number in sorted(masters.items(), key=lambda entry: -entry[1]):
            print(f"  {name:24s} {number:7d}")

    failed = False
    if unplaced:
        print(f"MISS {len(unplaced)} cells are not placed, for example {unplaced[0]}")
        failed = True
    if count == 0:
        print("MISS the layout has no standard cells")
        failed = True
    elif abs(deviation) > args.tolerance_pct:
        print(f"MISS {deviation:+.1f}% from the planned {args.planned}, outside {args.tolerance_pct:g}%")
        failed = True
    print("check-cells " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


# openroad -python turns sys.exit into a traceback and a failing status
status = main()
sys.stdout.flush()
os._exit(status)
