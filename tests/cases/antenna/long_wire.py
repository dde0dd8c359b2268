"""A transistor gate whose poly joins a long Metal1 wire and no diffusion: the antenna ratio on Metal1 is
about 460 against the limit of 200, so the strict antenna check must fail on it."""
import argparse

import klayout.db as kdb

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("output")
parser.add_argument("--length", type=float, default=200.0, help="um of Metal1 wire, 0.3 um wide")
args = parser.parse_args()

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("wpc")


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(*layer)).insert(kdb.DBox(x0, y0, x1, y1))


ACTIV, GATPOLY, CONT, METAL1 = (1, 0), (5, 0), (6, 0), (8, 0)
box(ACTIV, 0.0, 0.0, 1.0, 1.0)            # diffusion, its source and drain left unconnected
box(GATPOLY, 0.435, -0.3, 0.565, 1.6)     # gate of 0.13 x 1.0 um, poly running out onto the field
box(GATPOLY, 0.3, 1.3, 0.7, 1.8)          # poly landing for the contact
box(CONT, 0.41, 1.46, 0.57, 1.62)         # contact from poly to Metal1
box(METAL1, 0.3, 1.35, 0.7 + args.length, 1.65)
layout.write(args.output)
