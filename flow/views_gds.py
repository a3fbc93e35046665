import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="the layout whose die the stream must cover")
parser.add_argument("--top", default="raintree_chip")
args = parser.parse_args()

units, die = None, None
for line in open(args.def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [float(number) for number in re.findall(r"-?\d+", line)]
        die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
        break
if units is None or die is None:
    sys.exit(f"views: FAIL {args.def_file} has no UNITS or DIEAREA")

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    sys.exit(f"views: FAIL {args.gds} can't be read: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    sys.exit(f"views: FAIL {args.gds} has top cells {tops}, not {args.top} alone")

# the seal ring's outer edge is the die's
box = layout.top_cell().dbbox()
width, height = die[0] / units, die[1] / units
print(f"views: {args.gds} has top cell {args.top} of {box.width():.2f} by {box.height():.2f} um, "
      f"{layout.cells()} cells and {layout.layers()} layers")
if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
    sys.exit(f"views: FAIL the stream is {box.width():.2f} by {box.height():.2f} um and the die {width:.2f} by {height:.2f} um")
