#!/usr/bin/env python3
# ============================================================================
# antenna_gate.py : one gate on a long Metal2 wire, diodes joined two ways
# ============================================================================
"""Writes antenna_bad.gds, antenna_late.gds, antenna_good.gds and
antenna_via.gds into a folder.

The gate is 0.13 x 0.5 um of GatPoly over Activ, joined through a poly
contact and Via1 to 100 um of Metal2 0.3 um wide, 460 times its area. The
good case adds a diffusion of 0.36 um2 joined on Metal1. The late case
joins the same diffusion only through Metal3, which the kit's deck counts
as protection from Metal1 up. The via case has no diode and no long wire:
its poly contact sits on a Metal1 strip of 0.4 x 16.18 um, under a Metal2
strip of the same size joined by 38 Via1 cuts of 0.19 um at a pitch of
0.41 um, so that the cumulative metal ratio is 199.1 against 200 and the
via ratio 21.1 against 20.
"""
import os
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)


def write_case(path, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")

    def box(layer, x1, y1, x2, y2):
        cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    # Gate and its poly contact
    box(ACTIV, 0.0, 0.0, 1.0, 0.5)
    box(GATPOLY, 0.4, -0.3, 0.53, 0.8)
    box(GATPOLY, 0.3, 0.8, 0.63, 1.13)
    box(CONT, 0.385, 0.885, 0.545, 1.045)
    box(METAL1, 0.3, 0.8, 0.7, 1.2)

    if diode == "vias":
        box(METAL1, 0.3, 0.8, 0.7, 16.98)
        box(METAL2, 0.3, 0.8, 0.7, 16.98)
        for cut in range(38):
            y = 0.9 + 0.41 * cut
            box(VIA1, 0.405, y, 0.595, y + 0.19)
        layout.write(path)
        return

    # Long wire
    box(VIA1, 0.4, 0.9, 0.59, 1.09)
    box(METAL2, 0.3, 0.85, 100.3, 1.15)

    if diode == "metal1":
        box(ACTIV, 2.0, 0.6, 2.6, 1.2)
        box(CONT, 2.22, 0.82, 2.38, 0.98)
        box(METAL1, 0.3, 0.8, 2.5, 1.1)
    elif diode == "metal3":
        box(ACTIV, 2.0, 2.6, 2.6, 3.2)
        box(CONT, 2.22, 2.82, 2.38, 2.98)
        box(METAL1, 2.0, 2.6, 2.6, 3.2)
        box(VIA1, 2.205, 2.805, 2.395, 2.995)
        box(METAL2, 2.0, 2.6, 2.6, 3.2)
        box(VIA2, 2.205, 2.805, 2.395, 2.995)
        box(METAL3, 2.0, 0.8, 2.6, 3.2)
        box(VIA2, 2.205, 0.905, 2.395, 1.095)
    layout.write(path)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
write_case(os.path.join(folder, "antenna_bad.gds"), None)
write_case(os.path.join(folder, "antenna_late.gds"), "metal3")
write_case(os.path.join(folder, "antenna_good.gds"), "metal1")
write_case(os.path.join(folder, "antenna_via.gds"), "vias")
