import re
import time

import pya

FILL_DATATYPE = 22
MACRO = re.compile(r"^RM_IHPSG13_")
PAD = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad_)")
NO_FILL = (160, 0, 0.0)
TILE = 50.0
GRID = 0.005

# A fill group names the cell outlines that keep it out (with their clearance), the drawn layers that it
# keeps away from (layer, datatype, clearance in um) and its passes, largest boxes first. A pass gives its
# boxes (layer, box in um), the step of its pattern and the space that it keeps to other passes.
#
# Device fill puts an Activ box and a GatPoly box side by side, 1.1 um apart (AFil.c, GFil.d), in rows
# 1.0 um apart (AFil.b in the kit's rule values; GatPoly filler needs 0.8). The kit's own filler lays the
# poly across the Activ instead; here the boxes stay apart, so that no fill can form a gate.
DEVICE_AWAY = [(1, 0, 1.1), (5, 0, 1.1), (6, 0, 1.1), (7, 21, 1.1), (14, 0, 1.1), (26, 0, 1.1), (28, 0, 1.1),
               (31, 0, 1.1), (32, 0, 1.1), (46, 21, 1.5), (1, 23, 0.0), (5, 23, 0.0)]


def device_pass(size):
    poly = size + 1.1
    return ([(1, (0.0, 0.0, size, size)), (5, (poly, 0.0, poly + size, size))], (2.0 * poly, size + 1.0), 1.1)


GROUPS = [{"name": "Activ and GatPoly", "outlines": ("all", 1.1), "away": DEVICE_AWAY,
           "passes": [device_pass(5.0), device_pass(2.0), device_pass(1.0)]}]

# Metal fill boxes are at most 5 um on a side (MFil.a2), at least 1 um wide (MFil.a1), 0.42 um from drawn
# metal (MFil.c) and from each other (MFil.b), and lie along the layer's routing direction, so that they fit
# between wires. The first pass sets the density of open ground (the ring gap, the keep-out, the channels) and
# the narrow passes fill between wires. Metal2 carries the least routing and gets the densest first pass;
# Metal3 to Metal5 get sparser ones, to stay well under the global maximum of 60%.
METALS = [
    ("Metal1", 8, "x", (2.0, 5.0, 1.2)),
    ("Metal2", 10, "y", (5.0, 5.0, 0.6)),
    ("Metal3", 30, "x", (2.0, 5.0, 1.0)),
    ("Metal4", 50, "y", (2.0, 5.0, 1.2)),
    ("Metal5", 67, "x", (2.0, 5.0, 1.5)),
]
NARROW_PASSES = [(2.0, 5.0, 0.42), (1.0, 5.0, 0.42), (1.0, 2.0, 0.42), (1.0, 1.0, 0.42)]
for name, layer, direction, first in METALS:
    passes = []
    for width, length, space in [first] + NARROW_PASSES:
        x, y = (length, width) if direction == "x" else (width, length)
        passes.append(([(layer, (0.0, 0.0, x, y))], (x + space, y + space), space))
    # metal1 fill stays out of the standard cells, whose own metal1 is dense
    kind = "all" if layer == 8 else "pads" if layer == 67 else "macros"
    GROUPS.append({"name": name, "outlines": (kind, 0.42 if kind == "all" else 1.0), "passes": passes,
                   "away": [(layer, 0, 0.42), (layer, 2, 0.42), (layer, 23, 0.0), (26, 0, 1.0), NO_FILL]})

# TopMetal2 fill is at most 5 um wide, so that no fill line counts as wide beside a strap
TOP_METALS = [("TopMetal1", 126, [(10.0, 5.0), (5.0, 5.0)]), ("TopMetal2", 134, [(5.0, 10.0), (5.0, 5.0)])]
for name, layer, sizes in TOP_METALS:
    GROUPS.append({"name": name, "outlines": ("pads", 3.5),
                   "away": [(layer, 0, 3.5), (layer, 2, 3.5), (layer, 23, 0.0), NO_FILL],
                   "passes": [([(layer, (0.0, 0.0, x, y))], (x + 3.0, y + 3.0), 3.0) for x, y in sizes]})

started = time.time()
layout = pya.Layout()
layout.read(input)  # noqa: F821 (given by -rd)
top = layout.top_cell()


def um(value):
    return int(round(value / layout.dbu))


def log(text):
    print(f"fill: {text} ({time.time() - started:.0f} s)", flush=True)


# fill goes inside the seal ring, the keep-out corner included
seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
inside = seal.holes() if not seal.is_empty() else pya.Region(top.bbox().enlarged(-um(70.0), -um(70.0)))
inside = inside.sized(-um(2.0))
die = pya.Region(top.bbox())

# cell outlines
names = {"all": set(), "macros": set(), "pads": set()}
outlines = {"all": pya.Region(), "macros": pya.Region(), "pads": pya.Region()}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    kinds = ["all", "pads"] if PAD.match(name) else ["all", "macros"] if MACRO.match(name) else ["all"]
    for kind in kinds:
        names[kind].add(name)
        outlines[kind].insert(instance.bbox())
for kind in outlines:
    outlines[kind].merge()


# pads and bond pads keep every fill at least 2 um away, since their own shapes are not read
def kept_out(kind, clearance, half):
    return outlines[kind].sized(um(clearance - half)) + outlines["pads"].sized(um(max(clearance, 2.0) - half))


# Shapes inside an outline that is kept out already are not read: flattening the standard cells' device
# layers and Metal1 is most of the run time otherwise.
def drawn(layer, datatype, skipped, store=None):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index)
    for name in skipped:
        shapes.unselect_cells(name)
    return pya.Region(shapes, store) if store else pya.Region(shapes)


# Every box is placed with a footprint of half the pass's space around it, and footprints never overlap,
# so boxes of two passes, two tiles or two polygons of the room keep that space without further checks.
# The drawn shapes are grown by their clearance less the smallest half space.
def room_for(group):
    half = min(space for _, _, space in group["passes"]) / 2.0
    kind, clearance = group["outlines"]
    skipped = names[kind] if kind == "all" else names["pads"] | (names["macros"] if kind == "macros" else set())
    blocked = kept_out(kind, clearance, half)
    for layer, datatype, space in group["away"]:
        shapes = drawn(layer, datatype, skipped)
        if not shapes.is_empty():
            blocked += shapes.sized(um(max(space - half, 0.0)))
    return inside - blocked


# cut the room into tiles, so that each fill call sees small polygons
def tiled(region):
    bbox = region.bbox()
    cuts = pya.Region()
    for x in range(bbox.left + um(TILE), bbox.right, um(TILE)):
        cuts.insert(pya.Box(x, bbox.bottom, x + 1, bbox.top))
    for y in range(bbox.bottom + um(TILE), bbox.top, um(TILE)):
        cuts.insert(pya.Box(bbox.left, y, bbox.right, y + 1))
    return region - cuts


# The fill places each polygon's pattern where it fits best, off the 5 nm drawing grid, so every box is
# moved to the nearest grid point afterwards. Each footprint carries one grid step more than half the
# space, which covers the move.
def on_grid(region):
    grid = um(GRID)
    snapped = pya.Region()
    for polygon in region.each():
        box = polygon.bbox()
        snapped.insert(box.moved(round(box.left / grid) * grid - box.left, round(box.bottom / grid) * grid - box.bottom))
    return snapped


def fill(room, pattern, step, space, targets):
    cell = layout.create_cell("FILL_PATTERN")
    for layer, box in pattern:
        cell.shapes(targets[layer]).insert(pya.DBox(*box).to_itype(layout.dbu))
    half = um(space) // 2 + um(GRID)
    scratch = layout.create_cell("FILL_SCRATCH")
    remaining = pya.Region()
    scratch.fill_region_multi(room, cell.cell_index(), cell.bbox().enlarged(half, half),
                              pya.Vector(um(step[0]), 0), pya.Vector(0, um(step[1])), pya.Vector(0, 0), remaining)
    counts = {}
    for layer, index in targets.items():
        boxes = pya.Region()
        boxes.insert(scratch.begin_shapes_rec(index))
        boxes.merged_semantics = False
        counts[layer] = boxes.count()
        top.shapes(index).insert(on_grid(boxes))
    layout.delete_cell(scratch.cell_index())
    layout.delete_cell(cell.cell_index())
    return counts, remaining


# fill never touches drawn shapes, so the two areas add; the drawn area is read in deep mode, which is far
# faster on placed cells than a flat read
store = pya.DeepShapeStore()
for group in GROUPS:
    targets = {}
    for pattern, _, _ in group["passes"]:
        for layer, _ in pattern:
            targets[layer] = layout.layer(layer, FILL_DATATYPE)
    room = tiled(room_for(group))
    counts = {layer: 0 for layer in targets}
    for pattern, step, space in group["passes"]:
        placed, room = fill(room, pattern, step, space, targets)
        for layer in placed:
            counts[layer] += placed[layer]
    for layer, index in targets.items():
        boxes = pya.Region(top.shapes(index))
        boxes.merged_semantics = False
        area = drawn(layer, 0, [], store).merged().area() + boxes.area()
        log(f"{group['name']} layer {layer}: {counts[layer]} boxes, {100.0 * boxes.area() / die.area():.1f}% of"
            f" the die, density {100.0 * area / die.area():.1f}%")

layout.write(output)  # noqa: F821
log(f"written to {output}")  # noqa: F821
