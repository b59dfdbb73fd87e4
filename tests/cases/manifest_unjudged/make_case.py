"""Writes the bad case for scripts/view_manifest.py: a GDS that no sign-off run has judged (the die's
outline alone), a table of judged layouts that holds it, and a table with a row that cannot be
read. Run with a Python that has the klayout module."""

import hashlib
import os

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
COLUMNS = "run,configuration,commit,gds_sha256,verdict\n"

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mud")
top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 151.308, 129.6))
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(os.path.join(HERE, "mud.gds"), options)

with open(os.path.join(HERE, "mud.gds"), "rb") as handle:
    sha = hashlib.sha256(handle.read()).hexdigest()

with open(os.path.join(HERE, "layouts_judged.csv"), "w") as out:
    out.write(COLUMNS)
    out.write("case-judged,mud,9436804,%s,SIGNOFF PASS\n" % sha)

# the row's checksum lacks its last digit
with open(os.path.join(HERE, "layouts_bad.csv"), "w") as out:
    out.write(COLUMNS)
    out.write("signoff-ninth,mud,9436804,4e7dbd1d96f1a2feeb3947c7bf1d8448679d56ee9f0fd0a0d978f44d192fe2ff,SIGNOFF PASS\n")
    out.write("case-bad,mud,9436804,%s,SIGNOFF PASS\n" % sha[:-1])
