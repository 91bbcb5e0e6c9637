#!/usr/bin/env python3
"""Writes a GDS of VDD and VSS strap pairs on M8 and M9, 40 um long, one pair a width and gap."""

import argparse

import klayout.db

LAYERS = {"M8": (80, 0), "M9": (90, 0)}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("output")
parser.add_argument("pairs", nargs="+", help="LAYER:WIDTH:GAP in um, for example M8:2.0:1.0")
args = parser.parse_args()

layout = klayout.db.Layout()
layout.dbu = 0.001
top = layout.create_cell("strap_pairs")
y = {name: 0.0 for name in LAYERS}
for pair in args.pairs:
    name, width, gap = pair.split(":")
    width, gap = float(width), float(gap)
    layer = layout.layer(*LAYERS[name])
    top.shapes(layer).insert(klayout.db.DBox(0, y[name], 40, y[name] + width))
    top.shapes(layer).insert(klayout.db.DBox(0, y[name] + width + gap, 40, y[name] + 2 * width + gap))
    y[name] += 2 * width + gap + 10
layout.write(args.output)
