"""Writes the TopMetal2 spacing check's test layout: pairs of lines that the kit's rule TM2.bR judges.

TM2.bR wants 5 um between TopMetal2 lines where at least one is over 5 um wide and they run side by side for
over 50 um. Each cell holds one pair, 100 um long unless said otherwise:

  wide_wide     a 6 um and a 6 um line 2 um apart: breaks the rule (the geometry of two grid straps in a
                channel; the kit's own deck passes it, since each wide line shields the other)
  wide_narrow   a 6 um and a 4 um line 2 um apart: breaks the rule
  far_enough    a 6 um and a 6 um line 5 um apart: passes
  short_run     a 6 um and a 6 um line 2 um apart along 40 um: passes

Layers are the kit's GDS numbers. Run with the klayout module:
  python3 tm2_spacing_cases.py OUTPUT.gds
"""
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
CASES = [("wide_wide", 6.0, 2.0, 100.0), ("wide_narrow", 4.0, 2.0, 100.0), ("far_enough", 6.0, 5.0, 100.0),
         ("short_run", 6.0, 2.0, 40.0)]


def main(path):
    layout = db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(*TOPMETAL2)
    top = layout.create_cell("tm2_spacing_cases")
    for index, (name, second, gap, length) in enumerate(CASES):
        cell = layout.create_cell(name)
        cell.shapes(layer).insert(db.DBox(0.0, 0.0, length, 6.0))
        cell.shapes(layer).insert(db.DBox(0.0, 6.0 + gap, length, 6.0 + gap + second))
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(0.0, 40.0 * index)))
    layout.write(path)


if __name__ == "__main__":
    main(sys.argv[1])
