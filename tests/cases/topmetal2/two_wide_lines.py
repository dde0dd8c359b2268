import argparse

import klayout.db as kdb

parser = argparse.ArgumentParser(description="Two wide TopMetal2 lines side by side.")
parser.add_argument("output")
parser.add_argument("--gap", type=float, default=3.0, help="um between the lines")
parser.add_argument("--width", type=float, default=6.0)
parser.add_argument("--length", type=float, default=60.0)
args = parser.parse_args()

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("two_wide_lines")
layer = layout.layer(134, 0)
top.shapes(layer).insert(kdb.DBox(0.0, 0.0, args.length, args.width))
top.shapes(layer).insert(kdb.DBox(0.0, args.width + args.gap, args.length, 2 * args.width + args.gap))
layout.write(args.output)
