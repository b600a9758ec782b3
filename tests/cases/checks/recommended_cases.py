"""Writes the recommended-rule check's test layout: TopMetal2 lines that rule TM2.bR judges.

  too_near   a 6 um and a 4 um wide line 2 um apart over a 100 um run: TM2.bR wants 5 um beside a line
             over 5 um wide with a run over 50 um, so this breaks it (TM2.b, the plain spacing of 2 um, holds)
  far_enough the same lines 5 um apart: passes

Layers are the kit's GDS numbers. Run with the klayout module:
  python3 recommended_cases.py OUTPUT.gds
"""
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def lines(layout, name, gap):
    cell = layout.create_cell(name)
    layer = layout.layer(*TOPMETAL2)
    cell.shapes(layer).insert(db.DBox(0.0, 0.0, 100.0, 6.0))
    cell.shapes(layer).insert(db.DBox(0.0, 6.0 + gap, 100.0, 10.0 + gap))
    return cell


def main(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("recommended_cases")
    for index, (name, gap) in enumerate((("too_near", 2.0), ("far_enough", 5.0))):
        cell = lines(layout, name, gap)
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(0.0, 40.0 * index)))
    layout.write(path)


if __name__ == "__main__":
    main(sys.argv[1])
