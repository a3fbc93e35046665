"""TopMetal2 lines wider than 5 um keep 5 um from a neighbour where they run side by side for over 50 um.

Measured on the merged GDS, power straps, rings, pads and fill included:
python3 scripts/check_tm2.py --gds build/flow/final.gds
"""

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--width", type=float, default=5.0, help="a line wider than this is wide, um")
parser.add_argument("--space", type=float, default=5.0, help="least space beside a wide line, um")
parser.add_argument("--run", type=float, default=50.0, help="parallel run above which the space applies, um")
parser.add_argument("--cell", help="top cell, if the file holds more than one")
parser.add_argument("--fault", action="store_true", help="draw a 6 um line 3 um beside the longest wide line, to see the check fail")
args = parser.parse_args()

if not os.path.exists(args.gds):
    sys.exit(f"FAIL  no layout {args.gds}")
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.cell) if args.cell else layout.top_cell()
units = 1.0 / layout.dbu


def region(datatype):
    index = layout.find_layer(134, datatype)
    return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))


metal = (region(0) + region(22)).merged()
if metal.is_empty():
    sys.exit("FAIL  no TopMetal2 in the layout")

# the parts of each line that are wider than the limit
half = int(round(args.width / 2 * units))
wide = metal.sized(-half).sized(half) & metal

if args.fault:
    # on either side of the longest wide pieces, where the new line touches no other metal
    run, gap, width = int(100 * units), int(3 * units), int(6 * units)
    pieces = sorted((polygon.bbox() for polygon in wide.decompose_trapezoids_to_region().each()),
                    key=lambda box: -max(box.width(), box.height()))
    for line in pieces:
        if line.width() >= line.height():
            sides = [db.Box(line.left, line.top + gap, line.left + run, line.top + gap + width),
                     db.Box(line.left, line.bottom - gap - width, line.left + run, line.bottom - gap)]
        else:
            sides = [db.Box(line.right + gap, line.bottom, line.right + gap + width, line.bottom + run),
                     db.Box(line.left - gap - width, line.bottom, line.left - gap, line.bottom + run)]
        free = [box for box in sides if metal.interacting(db.Region(box.enlarged(int(units), int(units)))).is_empty()]
        if free:
            metal = (metal + db.Region(free[0])).merged()
            wide = metal.sized(-half).sized(half) & metal
            print(f"fault: a 6 um line 3 um beside the wide line at ({line.left / units:.2f}, {line.bottom / units:.2f})")
            break

# space and notch markers over the run, kept where one side is the edge of a wide part along more than the run.
# A separation check of the metal against its own wide parts finds nothing, since the two layers overlap.
run = int(round(args.run * units))
close = metal.space_check(int(round(args.space * units)), False, db.Metrics.Projection, None, run + 1)
wide_edges = wide.edges()
markers = [pair for pair in close.each()
           if max((db.Edges(pair.first) & wide_edges).length(), (db.Edges(pair.second) & wide_edges).length()) > run]
count = len(markers)
print(f"TopMetal2: {metal.count()} shapes, {wide.count()} wide parts (over {args.width} um), "
      f"{count} places under {args.space} um beside them over a run of more than {args.run} um")
for pair in markers[:10]:
    box = pair.bbox()
    print(f"  at ({box.left / units:.2f}, {box.bottom / units:.2f}) to ({box.right / units:.2f}, {box.top / units:.2f})")
print("FAIL  TM2 wide-line space" if count else "pass  TM2 wide-line space")
print("check-tm2 " + ("FAIL" if count else "PASS"))
sys.exit(1 if count else 0)
