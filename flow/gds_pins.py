#!/usr/bin/env python3
"""Copy the top cell's pin shapes on met1 to met5 (datatype 16) to the drawing datatype (20).

Wires of the next level that end on a pin then meet drawn metal.
"""
import sys

import klayout.db as db

metal_layers = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
if top is None:
    sys.exit(f"{source}: no single top cell")

copied = 0
for number in metal_layers.values():
    pin = layout.find_layer(number, 16)
    if pin is None:
        continue
    shapes = top.shapes(pin)
    copied += shapes.size()
    top.shapes(layout.layer(number, 20)).insert(shapes)
if copied == 0:
    sys.exit(f"{source}: no pin shape in the top cell {top.name}")

# without dates, so that the same layout gives the same file
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"{target}: {copied} pin shapes of {top.name} copied to datatype 20")
