"""Writes a case for scripts/drc_windows.py --changes: one clip whose lower layers lie in window
(13, 8) of the die, and changes in that window and in window (14, 8), so the second is not drawn.
Run with a Python that has the klayout module."""

import os

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mud")
top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 151.308, 129.6))
top.shapes(layout.layer(90, 0)).insert(db.DBox(17.02, 0, 29.42, 129.6))
for layer in (1, 15, 19, 20):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(124.0, 81.0, 131.0, 88.0))
layout.write(os.path.join(HERE, "window0.gds"))

with open(os.path.join(HERE, "changes.txt"), "w") as handle:
    handle.write("cell inside 125.000 82.000 125.500 82.300\n")
    handle.write("net outside 133.000 82.000 134.000 83.000\n")
