"""Reads the TopMetal2 spacing check's report (tm2_spacing.drc) and fails on each marker of rule TM2.bR.

A report that can't be read, or that lacks the rule's category, fails: the script did not run to its end. The
separation check gives each pair of lines twice, once from each side, so markers are counted as pairs of
edges, whichever side comes first.

  python3 tm2_spacing.py --report FILE.lyrdb [--expect CELL ...]

With --expect the report is the bad case's: it must hold a marker in each cell named, and in no other.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

RULE = "TM2.bR"
EDGE_PAIR = re.compile(r"^edge-pair: \((.*)\)[/|]\((.*)\)$")
POINT = re.compile(r"(-?[\d.]+),(-?[\d.]+)")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def edge(text):
    points = [(float(x), float(y)) for x, y in POINT.findall(text)]
    if len(points) != 2:
        return None
    return tuple(sorted(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect", nargs="*", default=None)
    args = parser.parse_args()
    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"TopMetal2 spacing report {args.report} can't be read: {error}")
    section = root.find("categories")
    categories = {element.findtext("name") for element in section.iter("category")} if section is not None else set()
    if RULE not in categories:
        fail(f"TopMetal2 spacing report lacks rule {RULE}: the script did not run to its end")
    items = root.find("items")
    if items is None:
        fail("TopMetal2 spacing report has no items section")

    pairs = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        if rule != RULE:
            fail(f"TopMetal2 spacing report: an item of an unknown rule '{rule}' in {cell}")
        values = [(value.text or "").strip() for value in item.iter("value")]
        match = EDGE_PAIR.match(values[0]) if values else None
        first, second = (edge(match.group(1)), edge(match.group(2))) if match else (None, None)
        if first is None or second is None:
            fail(f"TopMetal2 spacing report: a marker that can't be read in {cell}: {values[:1]}")
        pairs.setdefault((cell, tuple(sorted((first, second)))), 0)
        pairs[(cell, tuple(sorted((first, second))))] += 1

    print(f"TopMetal2 spacing: {len(pairs)} pairs of lines closer than {RULE} allows")
    for (cell, (first, second)), _ in sorted(pairs.items()):
        points = first + second
        x = sum(p[0] for p in points) / 4
        y = sum(p[1] for p in points) / 4
        gap = abs(first[0][1] - second[0][1]) if first[0][1] == first[1][1] else abs(first[0][0] - second[0][0])
        run = max(abs(first[1][0] - first[0][0]), abs(first[1][1] - first[0][1]))
        print(f"  {RULE} in {cell} at ({x:.2f}, {y:.2f}) um: {gap:.2f} um apart along {run:.2f} um")

    if args.expect is not None:
        cells = {cell for cell, _ in pairs}
        if cells != set(args.expect):
            fail(f"TopMetal2 spacing bad case: markers in {sorted(cells) or 'no cell'}, expected in {sorted(args.expect)}")
        print(f"pass  TopMetal2 spacing bad case: markers in {', '.join(sorted(cells))} and in no other cell")
        return
    if pairs:
        fail(f"TopMetal2 spacing: {len(pairs)} pairs of lines break {RULE}")
    print(f"pass  TopMetal2 spacing: no pair of lines breaks {RULE}")


if __name__ == "__main__":
    main()
