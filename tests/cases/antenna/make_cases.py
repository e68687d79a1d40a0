#!/usr/bin/env python3
"""Writes the small layouts that the strict antenna check is tried on (make antenna-cases).

Generated at run time, never committed. Each is one n-channel gate of 0.13 x 0.5 um whose poly is joined by a
contact to a Metal1 plate of 20 x 20 um, 6,150 times the gate's area, against the kit's limit of 200:
  bad.gds     no diode on the net: the check must fail it.
  above.gds   a diode that only Metal2 joins to the plate: the kit's own deck passes it, the strict one must not.
  good.gds    a diode of 1 um2 under the same Metal1 plate: the check must pass it.
Layer numbers are the kit's: Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0, Via1 19/0, Metal2 10/0.
"""
import sys
from pathlib import Path

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))


def write(path, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    # The gate: Activ across a poly strip, the strip running up to a contact pad outside the Activ.
    box(top, layout, ACTIV, 0.0, 0.0, 2.0, 0.5)
    box(top, layout, GATPOLY, 0.935, -0.2, 1.065, 1.5)
    box(top, layout, GATPOLY, 0.75, 1.0, 1.25, 1.5)
    box(top, layout, CONT, 0.92, 1.17, 1.08, 1.33)
    box(top, layout, METAL1, -9.0, 1.0, 11.0, 21.0)
    if diode == "under":
        box(top, layout, ACTIV, 4.0, 10.0, 5.0, 11.0)
        box(top, layout, CONT, 4.42, 10.42, 4.58, 10.58)
    elif diode == "above":
        box(top, layout, ACTIV, 30.0, 10.0, 31.0, 11.0)
        box(top, layout, CONT, 30.42, 10.42, 30.58, 10.58)
        box(top, layout, METAL1, 30.0, 10.0, 31.0, 11.0)
        box(top, layout, VIA1, 30.40, 10.40, 30.60, 10.60)
        box(top, layout, VIA1, 10.40, 10.40, 10.60, 10.60)
        box(top, layout, METAL2, 10.0, 10.2, 31.0, 10.8)
    layout.write(str(path))


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    write(out / "bad.gds", None)
    write(out / "above.gds", "above")
    write(out / "good.gds", "under")


if __name__ == "__main__":
    main()
