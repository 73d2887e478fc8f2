# ==============================================================
# antenna_gates.py  a GDS of two gates with long Metal1 wires
# ==============================================================
# Each gate is a 0.5 x 1 um transistor gate whose poly is contacted
# to a 1 um wide Metal1 wire, with no driver or diode. The wire of the
# first gives a ratio of about 300, over what may stand; the second's
# about 210, above the limit of 200 but within what may stand. The
# strict antenna verdict must fail on the first and let the second
# stand. Run as: python3 antenna_gates.py OUT.gds

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_gates")


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))


ACTIV, GATPOLY, CONT, METAL1 = 1, 5, 6, 8
for y, wire_end in ((0.0, 150.0), (10.0, 105.0)):
    box(ACTIV, 0.0, y, 1.0, y + 1.0)
    box(GATPOLY, 0.25, y - 0.5, 0.75, y + 2.0)
    box(CONT, 0.35, y + 1.6, 0.51, y + 1.76)
    box(METAL1, 0.2, y + 1.5, wire_end, y + 2.5)
layout.write(sys.argv[1])
