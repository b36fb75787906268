#!/usr/bin/env python3
"""A gate on a long Metal1 wire whose diode only Metal2 joins.

The gate is 0.13 um2 and its Metal1 wire 50 um2, a ratio of about 385
against the limit of 200 without a diode. A diode of 1 um2 is joined to the
wire over Metal2, so the kit's antenna deck judges the gate against the
limit with a diode and passes it; the strict deck must report Ant.b_Metal1.

usage: antenna_case.py OUT.gds
"""
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Metal2": (10, 0), "Via1": (19, 0)}


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    index = {name: layout.layer(*number) for name, number in LAYERS.items()}

    def box(name, x0, y0, x1, y1):
        top.shapes(index[name]).insert(db.DBox(x0, y0, x1, y1))

    # transistor: poly 0.13 um wide across a 1 um wide active area
    box("Activ", 0.0, 0.0, 1.0, 1.0)
    box("GatPoly", 0.435, -0.3, 0.565, 1.6)
    box("GatPoly", 0.3, 1.3, 0.7, 1.7)
    box("Cont", 0.42, 1.42, 0.58, 1.58)
    # long Metal1 wire from the poly contact: 0.5 um x 100 um
    box("Metal1", 0.25, 1.25, 100.25, 1.75)
    # diode: active area away from the gate, with its own Metal1 island
    box("Activ", 110.0, 0.0, 111.0, 1.0)
    box("Cont", 110.42, 0.42, 110.58, 0.58)
    box("Metal1", 110.25, 0.25, 110.75, 0.75)
    # Metal2 joins the wire's end to the diode's island
    box("Via1", 99.9, 1.4, 100.1, 1.6)
    box("Via1", 110.4, 0.4, 110.6, 0.6)
    box("Metal2", 99.75, 0.25, 110.75, 1.75)
    layout.write(sys.argv[1])
    print(f"wrote {sys.argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
