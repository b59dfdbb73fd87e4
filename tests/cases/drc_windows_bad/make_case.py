"""Writes the bad case for scripts/drc_windows.py: a clip with the die's outline and top metal only,
so that no layer places it in a window. Run with a Python that has the klayout module."""

import os

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mud")
top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 151.308, 129.6))
top.shapes(layout.layer(90, 0)).insert(db.DBox(17.02, 0, 29.42, 129.6))
top.shapes(layout.layer(80, 0)).insert(db.DBox(0, 18.37, 151.308, 30.77))
layout.write(os.path.join(HERE, "window0.gds"))
