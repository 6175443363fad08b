#!/usr/bin/env python3
"""Writes a small GDS that breaks the antenna rule: one gate whose poly is joined, through a
contact, to a Metal1 line 200 um long with no diode on the net."""
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("margam_aemb")

    def box(layer, left, bottom, right, upper):
        index = layout.layer(*layer)
        top.shapes(index).insert(db.DBox(left, bottom, right, upper))

    # Gate of 0.13 x 1.00 um, poly pad on field oxide, contact, and the long line
    box(ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(GATPOLY, 0.935, -0.5, 1.065, 1.5)
    box(GATPOLY, 0.8, 1.5, 1.2, 1.9)
    box(CONT, 0.92, 1.62, 1.08, 1.78)
    box(METAL1, 0.8, 1.55, 200.0, 1.85)
    layout.write(sys.argv[1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
