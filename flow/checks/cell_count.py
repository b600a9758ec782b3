import argparse
import json
import re
import sys

import odb
from openroad import Design, Tech

SPARE = re.compile(r"spare_(\d+)_(tie)?\d+")


def netlist_cells(path):
    text = open(path).read()
    return len(re.findall(r"^\s*sg13g2_\w+\s+\\?\S+\s*\(", text, re.M))


def placed(path, library, case, level):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if case:
        exec(open(case).read(), {"block": block, "design": design, "odb": odb, "level": level})
    roles = library["roles"]
    counts = {"cells": 0, "decap": 0, "fill": 0, "antenna": 0, "macros": {}, "spare_gates": 0,
              "spare_flops": 0, "spare_ties": 0, "spare_groups": set(), "spare_loose": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            sys.exit(f"FAIL  {inst.getName()} in {path} is not placed")
        if master.isBlock():
            counts["macros"][master.getName()] = counts["macros"].get(master.getName(), 0) + 1
            continue
        role = next((role for role in ("decap", "fill", "antenna") if master.getName() in roles[role]), "cells")
        counts[role] += 1

        # Spare cells and their tie cells and nets, all FIRM and dont_touch
        spare = SPARE.fullmatch(inst.getName())
        if spare is None:
            continue
        counts["spare_groups"].add(spare.group(1))
        if spare.group(2):
            counts["spare_ties"] += 1
            net = block.findNet(f"{inst.getName()}_net")
            if net is None or not net.isDoNotTouch():
                counts["spare_loose"].append(f"{inst.getName()}_net (net without dont_touch)")
        elif library["cells"].get(master.getName(), {}).get("storage") == "ff":
            counts["spare_flops"] += 1
        else:
            counts["spare_gates"] += 1
        if inst.getPlacementStatus() != "FIRM" or not inst.isDoNotTouch():
            counts["spare_loose"].append(f"{inst.getName()} ({inst.getPlacementStatus()}, "
                                         f"{'' if inst.isDoNotTouch() else 'not '}dont_touch)")
    counts["spares"] = counts["spare_gates"] + counts["spare_flops"] + counts["spare_ties"]
    return counts


parser = argparse.ArgumentParser()
parser.add_argument("--roles", required=True)
parser.add_argument("--partition-odb", required=True)
parser.add_argument("--partition-netlist", required=True)
parser.add_argument("--top-odb", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--case", help="a script that edits each block before the count")
args = parser.parse_args()
library = json.load(open(args.roles))

partition = placed(args.partition_odb, library, args.case, "carrier_equalizer")
top = placed(args.top_odb, library, args.case, "equalizer")
copies = top["macros"].get("carrier_equalizer", 0)
if copies != 4:
    print(f"FAIL  the top places {copies} partitions, wanted 4")
    sys.exit(1)
synthesized = {"partition": netlist_cells(args.partition_netlist), "top": netlist_cells(args.top_netlist)}
memories = sum(count for name, count in top["macros"].items() if name != "carrier_equalizer") \
    + copies * sum(partition["macros"].values())

# FIGURES
rows = [("carrier_equalizer", synthesized["partition"], partition),
        ("equalizer, own cells", synthesized["top"], top)]
print(f"{'standard cells':24} {'synthesized':>12} {'placed':>8} {'spare':>8} {'decap':>8} {'fill':>8} {'antenna':>8}")
for name, count, figures in rows:
    print(f"{name:24} {count:>12} {figures['cells']:>8} {figures['spares']:>8} {figures['decap']:>8} "
          f"{figures['fill']:>8} {figures['antenna']:>8}")
total = top["cells"] + copies * partition["cells"]
total_spares = top["spares"] + copies * partition["spares"]
total_synthesized = synthesized["top"] + copies * synthesized["partition"]
print(f"FIGURE placed_cells_partition {partition['cells']}")
print(f"FIGURE placed_cells_partition_without_spares {partition['cells'] - partition['spares']}")
print(f"FIGURE placed_cells_top_own {top['cells']}")
print(f"FIGURE placed_cells_top_own_without_spares {top['cells'] - top['spares']}")
print(f"FIGURE placed_cells_total {total} (top and four partitions, decap, fill and antenna apart; "
      f"synthesized {total_synthesized}, memories {memories})")
print(f"FIGURE placed_cells_total_without_spares {total - total_spares}")

failures = 0
for name, figures in (("partition", partition), ("top", top)):
    print(f"FIGURE spare_cells_{name} {figures['spare_gates']} gates, {figures['spare_flops']} flip-flops and "
          f"{figures['spare_ties']} tie cells in {len(figures['spare_groups'])} groups")
    loose = figures["spare_loose"]
    fixed = not loose and figures["spares"] > 0
    if not figures["spares"]:
        print(f"FAIL  {name}: no spare cells")
    else:
        print(("pass  " if fixed else "FAIL  ") + f"{name}: every one of {figures['spares']} spare cells FIRM and "
              f"dont_touch, and their tie nets dont_touch ({len(loose)} not)")
    for text in loose[:10]:
        print(f"note  {name}: {text}")
    failures += 0 if fixed else 1
sys.exit(1 if failures else 0)
