#!/usr/bin/env python3
"""Write small layouts on which the kit deck check must fail, to see it fail once on a bad input.

antenna: one transistor gate of 0.2 um2 is joined through its poly contact to a Metal1 plate of 400 um2, a ratio of 2,000.
A diffusion of 4 um2 reaches that plate only through Metal2. The kit's deck sees the diode on the whole net and
judges the gate against the limit with a diode (20,000); the stricter reading counts Metal1 without it (200) and
must leave markers.

density: a solid Metal1 plate of 200 x 200 um, over the kit's maximum Metal1 density, which no fill can mend.

Run with the Python that has the klayout module: deck_cases.py antenna|density OUT.gds
"""

import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0)}


def antenna_case(top, box):
    # Gate: diffusion crossed by a poly strip 0.2 um wide, the poly widened above for its contact
    box("Activ", 0.0, 0.0, 2.0, 1.0)
    box("GatPoly", 0.9, -0.5, 1.1, 3.1)
    box("GatPoly", 0.7, 2.5, 1.3, 3.1)
    box("Cont", 0.92, 2.72, 1.08, 2.88)
    # Metal1 plate of 20 x 20 um on the poly contact
    box("Metal1", 0.5, 2.5, 20.5, 22.5)
    # Diffusion of 2 x 2 um with its contact and Metal1 pad, away from the plate
    box("Activ", 100.0, 0.0, 102.0, 2.0)
    box("Cont", 100.92, 0.92, 101.08, 1.08)
    box("Metal1", 100.5, 0.5, 101.5, 1.5)
    # Metal2 from the diffusion's pad to the plate, with a Via1 at each end
    box("Via1", 100.905, 0.905, 101.095, 1.095)
    box("Via1", 19.905, 20.905, 20.095, 21.095)
    box("Metal2", 19.5, 0.5, 101.5, 1.5)
    box("Metal2", 19.5, 0.5, 20.5, 21.5)


def density_case(top, box):
    box("Metal1", 0.0, 0.0, 200.0, 200.0)


def main():
    cases = {"antenna": antenna_case, "density": density_case}
    if len(sys.argv) != 3 or sys.argv[1] not in cases:
        sys.exit("usage: deck_cases.py antenna|density OUT.gds")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(f"{sys.argv[1]}_case")
    index = {name: layout.layer(*number) for name, number in LAYERS.items()}

    def box(layer, x1, y1, x2, y2):
        top.shapes(index[layer]).insert(db.DBox(x1, y1, x2, y2))

    cases[sys.argv[1]](top, box)
    layout.write(sys.argv[2])


if __name__ == "__main__":
    main()
