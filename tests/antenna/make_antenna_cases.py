#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_antenna_cases.py
# Two small layouts for the GDS antenna check (scripts/run_antenna_gds.sh),
# written by this generator into OUT_DIR at run time
# ---------------------------------------------------------------------------
# usage: $PYTHON_EXE tests/antenna/make_antenna_cases.py OUT_DIR
# Both hold one gate (GatPoly over Activ, 0.13 x 1.0 um) joined through
# Metal1 and Via1 to a Metal2 plate of 8 x 8 um, 492 times the gate area,
# and an n diffusion of 1 um2 as a diode.
#   diode_high.gds: the diode is joined to the gate's net only through Via2
#     and Metal3. The kit's deck passes it on the "with diode" ratio; the
#     check must fail it on Ant.b at Metal2.
#   diode_low.gds: the diode's Metal1 joins the gate's Metal1. The check must
#     pass it.
import os
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
          "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}


def box(cell, layout, name, x1, y1, x2, y2):
    layer = layout.layer(*LAYERS[name])
    cell.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


def make(path, low):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    # gate: Activ under a GatPoly strip, which runs up to a contact pad
    box(top, layout, "Activ", 0.0, 0.0, 2.0, 1.0)
    box(top, layout, "GatPoly", 0.935, -0.2, 1.065, 1.6)
    box(top, layout, "GatPoly", 0.75, 1.6, 1.25, 2.1)
    box(top, layout, "Cont", 0.92, 1.77, 1.08, 1.93)
    box(top, layout, "Metal1", 0.7, 1.6, 3.0, 2.1)
    box(top, layout, "Via1", 2.6, 1.76, 2.79, 1.95)
    box(top, layout, "Metal2", 2.5, 1.5, 10.5, 9.5)
    # diode: an n diffusion with a contact, away from the gate
    box(top, layout, "Activ", 14.0, 0.0, 15.0, 1.0)
    box(top, layout, "Cont", 14.42, 0.42, 14.58, 0.58)
    if low:
        box(top, layout, "Metal1", 3.0, 0.3, 14.8, 0.7)
        box(top, layout, "Metal1", 2.6, 0.3, 3.0, 2.1)
    else:
        box(top, layout, "Metal1", 14.2, 0.2, 14.8, 0.8)
        box(top, layout, "Via1", 14.4, 0.4, 14.59, 0.59)
        box(top, layout, "Metal2", 14.2, 0.2, 14.8, 0.8)
        box(top, layout, "Via2", 14.4, 0.4, 14.59, 0.59)
        box(top, layout, "Metal3", 10.0, 0.2, 14.8, 0.8)
        box(top, layout, "Via2", 10.1, 1.6, 10.29, 1.79)
        box(top, layout, "Metal3", 10.0, 0.2, 10.4, 1.9)
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        print("usage: make_antenna_cases.py OUT_DIR", file=sys.stderr)
        sys.exit(2)
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    make(os.path.join(out, "diode_high.gds"), low=False)
    make(os.path.join(out, "diode_low.gds"), low=True)


if __name__ == "__main__":
    main()
