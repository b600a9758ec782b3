import argparse
import json
import re
import sys

from openroad import Design, Tech


def netlist_cells(path):
    text = open(path).read()
    return len(re.findall(r"^\s*sg13g2_\w+\s+\\?\S+\s*\(", text, re.M))


def placed(path, roles):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    counts = {"cells": 0, "decap": 0, "fill": 0, "antenna": 0, "macros": {}, "spare_gates": 0,
              "spare_flops": 0, "spare_free": []}
    for inst in design.getBlock().getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            sys.exit(f"FAIL  {inst.getName()} in {path} is not placed")
        if master.isBlock():
            counts["macros"][master.getName()] = counts["macros"].get(master.getName(), 0) + 1
            continue
        role = next((role for role in ("decap", "fill", "antenna") if master.getName() in roles[role]), "cells")
        counts[role] += 1

        # Spare cells: gates kept by dont_touch, flip-flops free for the tree builder
        if re.fullmatch(r"spare_\d+_\d+", inst.getName()):
            if inst.findITerm("CLK") is not None:
                counts["spare_flops"] += 1
            else:
                counts["spare_gates"] += 1
                if not inst.isDoNotTouch():
                    counts["spare_free"].append(inst.getName())
    return counts


parser = argparse.ArgumentParser()
parser.add_argument("--roles", required=True)
parser.add_argument("--partition-odb", required=True)
parser.add_argument("--partition-netlist", required=True)
parser.add_argument("--top-odb", required=True)
parser.add_argument("--top-netlist", required=True)
args = parser.parse_args()
roles = json.load(open(args.roles))["roles"]

partition = placed(args.partition_odb, roles)
top = placed(args.top_odb, roles)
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
print(f"{'standard cells':24} {'synthesized':>12} {'placed':>8} {'decap':>8} {'fill':>8} {'antenna':>8}")
for name, count, figures in rows:
    print(f"{name:24} {count:>12} {figures['cells']:>8} {figures['decap']:>8} {figures['fill']:>8} {figures['antenna']:>8}")
total = top["cells"] + copies * partition["cells"]
total_synthesized = synthesized["top"] + copies * synthesized["partition"]
print(f"FIGURE placed_cells_partition {partition['cells']}")
print(f"FIGURE placed_cells_top_own {top['cells']}")
print(f"FIGURE placed_cells_total {total} (top and four partitions, decap, fill and antenna apart; "
      f"synthesized {total_synthesized}, memories {memories})")
for name, figures in (("partition", partition), ("top", top)):
    print(f"FIGURE spare_cells_{name} {figures['spare_gates']} gates and {figures['spare_flops']} flip-flops, "
          f"{len(figures['spare_free'])} gates without dont_touch")
