"""Spare-cell reach and decap share of the routed design.

Run under OpenROAD's Python: openroad -python scripts/check_spares.py --odb build/flow/13_final.odb
"""

import argparse
import collections
import math
import os
import re
import sys

import odb

CLUSTER = collections.Counter({"sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_inv_1": 1, "sg13g2_mux2_1": 1, "sg13g2_dfrbpq_1": 1})
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
SPARE_NAME = re.compile(r"^spare_(\d+)_\d+$")

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--reach", type=float, default=150.0, help="um from every flop to the centre of a spare cluster")
parser.add_argument("--decap", type=float, default=80.0, help="least share of the free row sites in decap, percent")
parser.add_argument("--fault", choices=["far-flop", "no-decap"],
                    help="take out the spare clusters near one flop, or every decap cell, to see the check fail")
args = parser.parse_args()


def finish(status):
    sys.stdout.flush()
    os._exit(status)


if not os.path.exists(args.odb):
    print(f"FAIL  no database {args.odb}")
    finish(1)
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
failed = 0
print(f"layout {args.odb}")


def check(ok, what, detail):
    global failed
    print(f"{'pass' if ok else 'FAIL'}  {what}: {detail}")
    failed += not ok


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)


# clusters: their cells, tied inputs and centres
clusters = collections.defaultdict(list)
flops = []
for inst in block.getInsts():
    match = SPARE_NAME.match(inst.getName())
    if match:
        clusters[int(match[1])].append(inst)
    elif re.match(r"sg13g2_s?dfrbp", inst.getMaster().getName()):
        flops.append(inst)

if args.fault == "far-flop" and flops:
    box = flops[0].getBBox()
    for index in [index for index, members in clusters.items()
                  if any(math.hypot(inst.getBBox().xMin() - box.xMin(), inst.getBBox().yMin() - box.yMin()) < 300 * units
                         for inst in members)]:
        del clusters[index]
    print(f"fault: spare clusters within 300 um of {flops[0].getName()} left out")
if args.fault == "no-decap":
    decaps = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_decap_")]
    for inst in decaps:
        odb.dbInst.destroy(inst)
    print(f"fault: {len(decaps)} decap cells taken out")

incomplete = []
untied = []
centres = []
for index, members in sorted(clusters.items()):
    kinds = collections.Counter(inst.getMaster().getName() for inst in members if inst.getMaster().getName() not in TIES)
    if kinds != CLUSTER:
        incomplete.append(index)
    for inst in members:
        if inst.getMaster().getName() in TIES:
            continue
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            net = iterm.getNet()
            drivers = [] if net is None else [other for other in net.getITerms() if other.isOutputSignal()]
            if len(drivers) != 1 or drivers[0].getInst().getMaster().getName() not in TIES:
                untied.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    xs, ys = zip(*(centre(inst) for inst in members))
    centres.append((sum(xs) / len(xs), sum(ys) / len(ys)))

check(len(clusters) > 0 and not incomplete, "spare clusters",
      f"{len(clusters)} clusters of two NAND2, two NOR2, an inverter, a MUX2 and a flop"
      + (f", {len(incomplete)} incomplete (first {incomplete[0]})" if incomplete else ""))
check(len(clusters) > 0 and not untied, "spare inputs tied", f"{len(untied)} inputs not on a tie cell"
      + (f" (first {untied[0]})" if untied else ""))

# reach from every flop
farthest = 0.0
beyond = []
for inst in flops:
    x, y = centre(inst)
    distance = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
    farthest = max(farthest, distance)
    if distance > args.reach:
        beyond.append(inst.getName())
check(flops and not beyond, f"every flop within {args.reach:.0f} um of a spare cluster",
      f"{len(flops)} flops, farthest {farthest:.1f} um, {len(beyond)} beyond" + (f" (first {beyond[0]})" if beyond else ""))

# decap share of the row sites that no logic or spare cell takes
total = 0
for row in block.getRows():
    total += row.getSiteCount()
site_width = block.getRows()[0].getSite().getWidth()
logic = decap = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.getType().startswith("CORE") or not inst.isPlaced():
        continue
    sites = master.getWidth() // site_width
    if master.getName().startswith("sg13g2_decap_"):
        decap += sites
    elif master.getType() != "CORE_SPACER":
        logic += sites
free = total - logic
share = 100.0 * decap / free if free else 0.0
check(share >= args.decap, f"decap in at least {args.decap:.0f}% of the free row sites",
      f"{share:.1f}% ({decap} of {free} free sites; {total} sites in rows, {logic} taken by cells)")

print("check-spares " + ("FAIL" if failed else "PASS"))
finish(1 if failed else 0)
