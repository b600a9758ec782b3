import argparse
import json
import os
import re
import sys

import numpy
import odb
from openroad import Design, Tech

SPARE = re.compile(r"spare_\d+_\d+")
SPARE_TIE = re.compile(r"spare_\d+_tie\d+")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--cells", required=True, help="the technology set-up's cells.json")
parser.add_argument("--reach", type=float, required=True, help="um from a cell to the nearest spare of each kind")
parser.add_argument("--case", help="a script that edits the block before the check")
arguments = parser.parse_args(sys.argv[1:])
level = arguments.level

if not os.path.isfile(arguments.odb):
    print(f"FAIL  {level} has no database {arguments.odb}")
    sys.exit(1)
tech = Tech()
design = Design(tech)
try:
    design.readDb(arguments.odb)
except Exception as error:
    print(f"FAIL  {level}: {arguments.odb} can't be read ({error})")
    sys.exit(1)
block = design.getBlock()
if block is None:
    print(f"FAIL  {level}: {arguments.odb} holds no design")
    sys.exit(1)
if arguments.case:
    exec(open(arguments.case).read(), {"block": block, "design": design, "odb": odb, "level": level})

dbu = block.getDbUnitsPerMicron()
roles = json.load(open(arguments.cells))["roles"]
kinds = sorted(roles["spare"])
physical = set(roles["fill"]) | set(roles["decap"]) | set(roles["antenna"])


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


# SPARES AND CELLS
# A spare counts while its outputs are open. One that a fix has connected is measured like any other cell.
spares = {kind: [] for kind in kinds}
used = []
strange = []
cells = []
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName()
    if master.isBlock() or master.isPad():
        continue
    if SPARE_TIE.fullmatch(name):
        continue
    if SPARE.fullmatch(name):
        if master.getName() not in spares:
            strange.append(f"{name} ({master.getName()})")
        elif not inst.isPlaced():
            unplaced += 1
        elif any(iterm.getNet() is not None for iterm in inst.getITerms() if iterm.isOutputSignal()):
            used.append(name)
            cells.append((name, *centre(inst)))
        else:
            spares[master.getName()].append((name, *centre(inst)))
        continue
    if master.getName() in physical or master.getType() in PHYSICAL_TYPES:
        continue
    if not inst.isPlaced():
        unplaced += 1
        continue
    cells.append((name, *centre(inst)))

print(f"FIGURE {level}_spare_cells_free {sum(len(found) for found in spares.values())}")
print(f"FIGURE {level}_spare_cells_used {len(used)}")
print(f"FIGURE {level}_cells_checked {len(cells)}")
if unplaced:
    print(f"note  {level}: {unplaced} standard cells not placed are left out")
for text in strange[:10]:
    print(f"FAIL  {level}: {text} is named as a spare but is no spare kind")
missing = [kind for kind in kinds if not spares[kind]]
if missing or not cells or strange:
    if missing:
        print(f"FAIL  {level}: no free spare of {', '.join(missing)}")
    if not cells:
        print(f"FAIL  {level}: no placed standard cell to measure")
    print(f"spare distance: {level} FAIL")
    sys.exit(1)

# NEAREST SPARE OF EACH KIND
# Manhattan distance between centres
points = numpy.array([(x, y) for name, x, y in cells])
beyond = numpy.zeros(len(cells), dtype=bool)
rows = []
for kind in kinds:
    places = numpy.array([(x, y) for name, x, y in spares[kind]])
    distance = numpy.abs(points[:, None, 0] - places[None, :, 0]) + numpy.abs(points[:, None, 1] - places[None, :, 1])
    nearest = distance.argmin(axis=1)
    reach = distance[numpy.arange(len(cells)), nearest]
    beyond |= reach > arguments.reach
    worst = int(reach.argmax())
    rows.append((kind, len(places), float(reach[worst]), spares[kind][nearest[worst]][0], cells[worst][0]))

print(f"{'kind':18} {'free':>5} {'worst um':>9}  {'nearest':12} cell")
for kind, count, worst, spare, cell in rows:
    print(f"{kind:18} {count:>5} {worst:>9.1f}  {spare:12} {cell}")
for kind, count, worst, spare, cell in rows:
    print(f"FIGURE {level}_spare_distance_um_{kind} {worst:.1f}")
print(f"FIGURE {level}_spare_distance_max_um {max(row[2] for row in rows):.1f}")
print(f"FIGURE {level}_spare_cells_beyond_reach {int(beyond.sum())}")
passed = not beyond.any()
print(("pass  " if passed else "FAIL  ") + f"{level}: every placed cell within {arguments.reach:g} um of a free spare of "
      f"each of {len(kinds)} kinds ({int(beyond.sum())} of {len(cells)} cells beyond)")
print(f"spare distance: {level} {'PASS' if passed else 'FAIL'}")
sys.exit(0 if passed else 1)
