"""Reads the strict antenna deck's report and fails on every gate over a limit.

The report is KLayout's: one item for each rule that a gate breaks, with the gate's polygon and its ratios as
values. A gate that breaks the cumulative metal rule from Metal3 up has an item at Metal3 and at every layer
above, so the items are grouped by gate, and each gate is listed with the first rule that it breaks and the
ratio there. A report without every rule's category, or with an item that can't be read, fails too.

  python3 antenna_report.py --report LEVEL.lyrdb [--expect CELL ...]

With --expect the report is the bad case's: it must list a gate in each cell named, and in no other.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.{kind}_{metal}" for metal in METALS for kind in "be"]
         + [f"Ant.{kind}_{via}" for via in VIAS for kind in "df"])
# The ratio that each cumulative rule compares, as the deck names its values
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
        "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
        "TopVia2": "sum_v1_tv2"}
ORDER = {rule: index for index, rule in enumerate(["Ant.a", "Ant.c"] + [f"Ant.b_{m}" for m in METALS]
                                                  + [f"Ant.d_{v}" for v in VIAS] + ["Ant.g", "Ant.h", "Ant.i"]
                                                  + [f"Ant.e_{m}" for m in METALS] + [f"Ant.f_{v}" for v in VIAS])}
POLYGON = re.compile(r"^polygon: \((.*)\)$")
FLOAT = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect", nargs="*", default=None)
    args = parser.parse_args()
    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"antenna report {args.report} can't be read: {error}")

    section = root.find("categories")
    categories = {element.findtext("name") for element in section.iter("category")} if section is not None else set()
    categories.discard(None)
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        fail(f"antenna report lacks the rules {', '.join(missing)}: the deck did not run to its end")
    items = root.find("items")
    if items is None:
        fail("antenna report has no items section")

    gates = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        if rule not in ORDER:
            fail(f"antenna report: an item of an unknown rule '{rule}' in {cell}")
        shape = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if POLYGON.match(text):
                shape = POLYGON.match(text).group(1)
            elif FLOAT.match(text):
                name, number = FLOAT.match(text).groups()
                values[name] = float(number)
            else:
                fail(f"antenna report: a value that can't be read in {cell}: {text}")
        if shape is None:
            fail(f"antenna report: an item of {rule} in {cell} has no polygon")
        points = [tuple(float(c) for c in point.split(",")) for point in shape.split(";")]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        layer = rule.split("_", 1)[1] if "_" in rule else None
        ratio = values.get(SUMS[layer]) if layer else None
        gates.setdefault((cell, round(x, 3), round(y, 3)), []).append((ORDER[rule], rule, ratio))

    print(f"antenna: {len(gates)} gates over a limit of the strict deck, {len(items.findall('item'))} items")
    for (cell, x, y), broken in sorted(gates.items()):
        broken.sort()
        first = broken[0]
        worst = max((ratio for _, _, ratio in broken if ratio is not None), default=None)
        ratio = f"ratio {first[2]:.1f}" if first[2] is not None else "no ratio"
        peak = f", {worst:.1f} at most" if worst is not None else ""
        print(f"  {cell} gate at ({x:.3f}, {y:.3f}) um: {first[1]}, {ratio}{peak}, {len(broken)} rules")

    if args.expect is not None:
        cells = {cell for cell, _, _ in gates}
        if cells != set(args.expect):
            fail(f"antenna bad case: gates over a limit in {sorted(cells) or 'no cell'}, "
                 f"expected in {sorted(args.expect)}")
        print(f"pass  antenna bad case: gates over a limit in {', '.join(sorted(cells))} and in no other cell")
        return
    if gates:
        fail(f"antenna: {len(gates)} gates over a limit of the strict deck")
    print("pass  antenna: no gate over a limit of the strict deck")


if __name__ == "__main__":
    main()
