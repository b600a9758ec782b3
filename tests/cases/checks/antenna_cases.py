"""Writes the antenna check's test layout: three small cells, each one gate on a long Metal3 wire.

  wire_only     no diode on the gate's net: breaks the rule from Metal3 up (a ratio of about 340)
  diode_above   a diode joined to the wire only through Metal4: the kit's deck counts it, the strict one does
                not, so the gate breaks the rule at Metal3
  diode_below   a diode joined to the wire on Metal1: passes

Layers are the kit's GDS numbers as its antenna deck reads them. Run with the klayout module:
  python3 antenna_cases.py OUTPUT.gds
"""
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0),
          "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0), "pSD": (14, 0)}
WIRE_LENGTH = 220.0  # um of 0.2 um Metal3: 44 um2 over a 0.13 um2 gate


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(x1, y1, x2, y2))


def via_stack(cell, layout, x, y, top):
    """A contact or via with its landings from Metal1 up to the metal named by top, centred at x, y."""
    order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"]
    for layer in order[:order.index(top) + 1]:
        half = 0.095 if layer.startswith("Via") else 0.2
        box(cell, layout, layer, x - half, y - half, x + half, y + half)


def gate_on_wire(cell, layout):
    # An NMOS gate: GatPoly across Activ, 0.13 um by 1.0 um of gate, with its poly contact to the west
    box(cell, layout, "Activ", 0.0, 0.0, 1.0, 1.0)
    box(cell, layout, "GatPoly", 0.435, -0.3, 0.565, 1.3)
    box(cell, layout, "GatPoly", -0.8, 1.1, 0.565, 1.5)
    box(cell, layout, "Cont", -0.65, 1.21, -0.49, 1.37)
    via_stack(cell, layout, -0.57, 1.29, "Metal3")
    box(cell, layout, "Metal3", -0.67, 1.19, -0.47 + WIRE_LENGTH, 1.39)


def diode(cell, layout, x, y):
    """An N+ diffusion of 1 um2 with one contact, its Metal1 landing centred at x + 0.5, y + 0.5."""
    box(cell, layout, "Activ", x, y, x + 1.0, y + 1.0)
    box(cell, layout, "Cont", x + 0.42, y + 0.42, x + 0.58, y + 0.58)


def main(path):
    layout = db.Layout()
    layout.dbu = 0.001
    wire_only = layout.create_cell("wire_only")
    gate_on_wire(wire_only, layout)

    # The diode sits 10 um past the wire's end; its stack rises to Metal4, which runs back over the wire and
    # drops to it through Via3 only
    above = layout.create_cell("diode_above")
    gate_on_wire(above, layout)
    end = -0.57 + WIRE_LENGTH
    diode(above, layout, end + 10.0, 5.0)
    via_stack(above, layout, end + 10.5, 5.5, "Metal4")
    box(above, layout, "Metal4", end - 0.2, 5.3, end + 10.7, 5.7)
    box(above, layout, "Metal4", end - 0.2, 1.09, end + 0.2, 5.7)
    box(above, layout, "Via3", end - 0.095, 1.195, end + 0.095, 1.385)

    # The diode beside the gate, joined on Metal1
    below = layout.create_cell("diode_below")
    gate_on_wire(below, layout)
    diode(below, layout, -3.0, 1.0)
    box(below, layout, "Metal1", -2.7, 1.09, -0.37, 1.65)

    top = layout.create_cell("antenna_cases")
    for index, cell in enumerate((wire_only, above, below)):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(0.0, 50.0 * index)))
    layout.write(path)


if __name__ == "__main__":
    main(sys.argv[1])
