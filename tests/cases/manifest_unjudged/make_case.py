"""Writes the bad case for scripts/view_manifest.py: a GDS that no sign-off run has judged (the die's
outline alone), a table of judged layouts that holds it, a table and sign-off reports that hold it
for the 1.125 GHz grade alone, and a table with a row that cannot be read. Run with a Python that
has the klayout module."""

import hashlib
import json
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

# Configuration mud judged the case's layout, on record and in a report. The rows and reports of
# mud_1250 name another layout, so that grade stays unjudged.
OTHER_SHA = "4e7dbd1d96f1a2feeb3947c7bf1d8448679d56ee9f0fd0a0d978f44d192fe2ff"

with open(os.path.join(HERE, "layouts_one_grade.csv"), "w") as out:
    out.write(COLUMNS)
    out.write("case-one-grade,mud,9436804,%s,SIGNOFF PASS\n" % sha)
    out.write("case-other-layout,mud_1250,9436804,%s,SIGNOFF PASS\n" % OTHER_SHA)

for configuration, gds_sha in (("mud", sha), ("mud_1250", OTHER_SHA)):
    folder = os.path.join(HERE, "reports", configuration)
    os.makedirs(folder, exist_ok=True)
    report = {"name": configuration, "verdict": "PASS", "inputs": {"build/flow/final.gds": gds_sha}}
    with open(os.path.join(folder, "report.json"), "w") as out:
        json.dump(report, out, indent=2)
        out.write("\n")
