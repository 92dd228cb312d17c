"""Bad input of scripts/antenna_strict.sh: one gate behind 300 um of Metal2.

antenna_bare_gate.py OUT.gds [--diode]

Writes a top cell brx_top with one transistor whose drain and source are not
contacted and whose gate (0.13 x 0.5 um) is joined by Metal1 and Via1 to a
Metal2 wire of 0.2 x 300 um, a cumulative ratio of about 925 against the
rule of 200. With --diode, an n+ diffusion of 1 um2 is joined to the gate on
Metal1, which is the good input: every layer then counts the diode.
Drawn with KLayout's Python module on the kit's layer numbers.
"""
# expect: ANTENNA Ant.b gate at (0.435 0.000) in the top cell's own shapes: over 200 from Metal2 at 925.5

import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("brx_top")


def draw(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


draw(ACTIV, 0.0, 0.0, 1.0, 0.5)
draw(GATPOLY, 0.435, -0.3, 0.565, 1.2)
draw(GATPOLY, 0.3, 1.0, 0.7, 1.4)
draw(CONT, 0.41, 1.11, 0.59, 1.29)
draw(METAL1, 0.3, 1.0, 0.7, 1.4)
draw(VIA1, 0.41, 1.11, 0.60, 1.30)
draw(METAL2, 0.4, 1.0, 0.6, 301.0)
if "--diode" in sys.argv[2:]:
    draw(METAL1, 0.3, 1.0, 3.0, 1.4)
    draw(ACTIV, 2.0, 0.7, 3.0, 1.7)
    draw(CONT, 2.41, 1.11, 2.59, 1.29)
layout.write(sys.argv[1])
