#!/usr/bin/env python3
"""Copy of a top GDS with one Activ rectangle added to the top cell, which a metal-only change may not add.

Usage: add_shape.py IN.gds OUT.gds
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
box = top.bbox()
activ = layout.layer(1, 0)
centre = box.center()
top.shapes(activ).insert(db.Box(centre.x, centre.y, centre.x + 1000, centre.y + 1000))
layout.write(sys.argv[2])
