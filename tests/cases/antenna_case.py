# ============================================================================
# antenna_case.py  Layout of three gates for the antenna check
# ============================================================================

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")


def box(layer, datatype, left, bottom, right, top_edge):
    top.shapes(layout.layer(layer, datatype)).insert(db.DBox(left, bottom, right, top_edge))


# A gate of 0.4 x 1.0 um, its poly contact and a Metal1 strip 0.5 um wide.
# The first strip gives a ratio of 250, the same strip with a diode joined
# on Metal1 gives none, and the third strip a ratio of 125.
def gate(left, metal_length, diode):
    box(1, 0, left, 0, left + 0.5, 1.0)
    box(5, 0, left + 0.05, -0.3, left + 0.45, 2.0)
    box(6, 0, left + 0.12, 1.55, left + 0.28, 1.71)
    box(8, 0, left, 1.4, left + 0.5, 1.4 + metal_length)
    if diode:
        box(1, 0, left + 1.0, 1.4, left + 2.0, 2.0)
        box(6, 0, left + 1.3, 1.55, left + 1.46, 1.71)
        box(8, 0, left, 1.4, left + 2.0, 1.9)


gate(0, 200, False)
gate(10, 200, True)
gate(20, 100, False)
layout.write(sys.argv[1])
