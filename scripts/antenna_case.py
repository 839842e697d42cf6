#!/usr/bin/env python3
"""Writes a small GDS for the strict antenna deck's own cases (make
antenna-strict-cases): one gate of GatPoly over Activ, 0.13 by 1.0 um
(0.13 um2), its poly taken out onto field oxide to a contact, and a Metal1
plate on that contact whose area sets the Metal1 antenna ratio. Layers are
the kit's drawing layers (Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0).

usage: antenna_case.py OUT.gds TOPCELL RATIO [diode]
RATIO is the Metal1 area over the gate area that the plate is drawn for.
With 'diode', a 1 by 1 um Activ island under the plate's far end joins
the plate through a contact (a diode of 1 um2 on Metal1).
"""
import sys

import klayout.db as db

out, top, ratio = sys.argv[1], sys.argv[2], float(sys.argv[3])
diode = sys.argv[4:] == ["diode"]
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell(top)
activ = layout.layer(1, 0)
poly = layout.layer(5, 0)
cont = layout.layer(6, 0)
metal1 = layout.layer(8, 0)


def box(layer, x1, y1, x2, y2):
    cell.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


# gate: poly 0.13 um wide across an Activ strip 1.0 um high
box(activ, 0.0, 0.0, 1.0, 1.0)
box(poly, 0.435, -0.5, 0.565, 2.0)
# poly on field beyond the Activ, widened for a contact
box(poly, 0.3, 1.5, 0.7, 2.0)
box(cont, 0.41, 1.66, 0.57, 1.82)
# Metal1 plate on the contact: area = ratio x gate area
gate_area = 0.13 * 1.0
area = ratio * gate_area
height = 1.0
width = area / height
box(metal1, 0.2, 1.25, 0.2 + width, 1.25 + height)
if diode:
    x = 0.2 + width - 1.5
    box(activ, x, 1.25, x + 1.0, 2.25)
    box(cont, x + 0.42, 1.67, x + 0.58, 1.83)
layout.write(out)
print(f"{out}: gate 0.130 um2, Metal1 {area:.3f} um2 (ratio {ratio:g})" + (", diode 1 um2" if diode else ""))
