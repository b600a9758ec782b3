"""Reads the kit's DRC report for the tables that hold its recommended rules, and fails on their markers.

Sign-off runs the kit's deck without its recommended rules. Their names end in R, with a layer after an
underscore where the deck writes one rule per layer (TM2.bR, Pad.fR_TM2). The tables' other rules are
sign-off's: their markers are counted here and not judged. A report that can't be read, or that lacks the
category of TopMetal2's rule TM2.bR, fails: the deck did not run its recommended rules.

  python3 drc_recommended.py --report FILE.lyrdb [--expect CELL ...]

With --expect the report is the bad case's: it must hold a recommended marker in each cell named, and in no
other.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

RECOMMENDED = re.compile(r"^[A-Za-z0-9]+\.[a-z]+R(_\w+)?$")
POLYGON = re.compile(r"^(?:polygon|edge-pair|box|edge): \((.*)\)$")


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
        fail(f"DRC report {args.report} can't be read: {error}")

    section = root.find("categories")
    categories = {element.findtext("name") for element in section.iter("category")} if section is not None else set()
    categories.discard(None)
    recommended = sorted(name for name in categories if RECOMMENDED.match(name))
    if "TM2.bR" not in categories:
        fail("DRC report lacks rule TM2.bR: the deck did not run its recommended rules")
    items = root.find("items")
    if items is None:
        fail("DRC report has no items section")

    found = []
    others = {}
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        if not rule:
            fail(f"DRC report: an item without a rule in {cell}")
        if not RECOMMENDED.match(rule):
            others[rule] = others.get(rule, 0) + 1
            continue
        where = "no shape"
        for value in item.iter("value"):
            match = POLYGON.match((value.text or "").strip())
            if match:
                points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", match.group(1))
                if points:
                    x = sum(float(px) for px, _ in points) / len(points)
                    y = sum(float(py) for _, py in points) / len(points)
                    where = f"({x:.2f}, {y:.2f}) um"
                break
        found.append((cell, rule, where))

    print(f"recommended rules: {len(recommended)} in the report ({', '.join(recommended)}), {len(found)} markers")
    for cell, rule, where in sorted(found):
        print(f"  {rule} in {cell} at {where}")
    if others:
        print("markers of the tables' other rules, which sign-off judges: "
              + ", ".join(f"{rule} {count}" for rule, count in sorted(others.items())))

    if args.expect is not None:
        cells = {cell for cell, _, _ in found}
        if cells != set(args.expect):
            fail(f"recommended-rule bad case: markers in {sorted(cells) or 'no cell'}, expected in {sorted(args.expect)}")
        print(f"pass  recommended-rule bad case: markers in {', '.join(sorted(cells))} and in no other cell")
        return
    if found:
        fail(f"recommended rules: {len(found)} markers")
    print("pass  recommended rules: no marker")


if __name__ == "__main__":
    main()
