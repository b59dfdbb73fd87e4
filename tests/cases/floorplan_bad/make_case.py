#!/usr/bin/env python3
"""Writes the bad floorplan case for scripts/check_floorplan.py (settings.tcl, floorplan.def, placed.def).

Against the plan, the results SRAM stands 9.4 um inside the east edge, Gram 2 faces its pins to
the edge, gram_tvalid sits on the south edge, chain 0 is longer than the others, chain 8 holds a
flip-flop of the compute clock, and the settings let signals onto M8. Its few cells give a far
lower utilization than the plan's, and its rows run through the corner macros' keep-outs.
"""

import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))
DIE = (0, 0, 151416, 129600)
CORE = (4320, 4320, 147096, 125280)

macros = [
    ("u_sram_gram0.u_macro", "fakeregfile_128x64", 4320, 91680, "FN"),
    ("u_sram_gram1.u_macro", "fakeregfile_128x64", 4320, 4320, "FN"),
    ("u_sram_gram2.u_macro", "fakeregfile_128x64", 138736, 91680, "FN"),
    ("u_sram_gram3.u_macro", "fakeregfile_128x64", 138736, 4320, "N"),
    ("u_sram_mf.u_macro", "fakeregfile_128x64", 20520, 48000, "FN"),
    ("u_sram_prior.u_macro", "fakeregfile_64x64", 71540, 97248, "FN"),
    ("u_sram_res.u_macro", "fakeregfile_64x64", 129336, 50784, "FN"),
]

components = [(name, master, x, y, orient) for name, master, x, y, orient in macros]
nets = {}
chain_lengths = [5, 2, 2, 2, 2, 2, 2, 2, 1]
flop = 0
for chain, length in enumerate(chain_lengths):
    previous = "scan_in[%d]" % chain
    nets[previous] = [("PIN", previous)]
    for link in range(length):
        name = "chain%d_flop%d" % (chain, link)
        components.append((name, "SDFHx1_ASAP7_75t_L", 40000 + 1350 * flop, 20250, "N"))
        nets[previous].append((name, "SI"))
        nets.setdefault("clk", [("PIN", "clk")]).append((name, "CLK"))
        nets.setdefault("scan_en", [("PIN", "scan_en")]).append((name, "SE"))
        previous = "%s_qn" % name
        nets[previous] = [(name, "QN")]
        flop += 1
    nets[previous].append(("PIN", "scan_out[%d]" % chain))

pins = [("clk", "INPUT", "M5", 75600, 0), ("scan_en", "INPUT", "M5", 70000, 0),
        ("gram_tvalid", "INPUT", "M5", 60000, 0)]
for chain in range(len(chain_lengths)):
    pins.append(("scan_in[%d]" % chain, "INPUT", "M5", 50000 + 960 * chain, 0))
    pins.append(("scan_out[%d]" % chain, "OUTPUT", "M5", 90000 + 960 * chain, 0))
nets["gram_tvalid"] = [("PIN", "gram_tvalid")]


def write_def(path):
    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN mud ;\n")
        out.write("UNITS DISTANCE MICRONS 1000 ;\n")
        out.write("DIEAREA ( %d %d ) ( %d %d ) ;\n" % DIE)
        sites = (CORE[2] - CORE[0]) // 54
        out.write("ROW ROW_0 asap7sc7p5t %d %d N DO %d BY 1 STEP 54 0 ;\n" % (CORE[0], CORE[1], sites))
        out.write("ROW ROW_1 asap7sc7p5t %d %d FS DO %d BY 1 STEP 54 0 ;\n" % (CORE[0], CORE[3] - 270, sites))
        out.write("TRACKS Y 12 DO 2700 STEP 48 LAYER M4 ;\n")
        out.write("COMPONENTS %d ;\n" % len(components))
        for name, master, x, y, orient in components:
            status = "FIXED" if master.startswith("fake") else "PLACED"
            out.write("    - %s %s + %s ( %d %d ) %s ;\n" % (name, master, status, x, y, orient))
        out.write("END COMPONENTS\n")
        out.write("PINS %d ;\n" % len(pins))
        for name, direction, layer, x, y in pins:
            out.write("    - %s + NET %s + DIRECTION %s + USE SIGNAL\n      + PORT\n" % (name, name if name in nets else name, direction))
            out.write("        + LAYER %s ( -12 -42 ) ( 12 42 )\n        + PLACED ( %d %d ) N ;\n" % (layer, x, y))
        out.write("END PINS\n")
        out.write("SPECIALNETS 2 ;\n")
        out.write("    - VDD + ROUTED M8 1600 + SHAPE STRIPE ( 4320 8370 ) ( 147096 8370 )\n      NEW M9 1600 + SHAPE STRIPE ( 7020 4320 ) ( 7020 125280 ) + USE POWER ;\n")
        out.write("    - VSS + ROUTED M8 1600 + SHAPE STRIPE ( 4320 13770 ) ( 147096 13770 )\n      NEW M9 1600 + SHAPE STRIPE ( 12420 4320 ) ( 12420 125280 ) + USE GROUND ;\n")
        out.write("END SPECIALNETS\n")
        out.write("NETS %d ;\n" % len(nets))
        for name, connections in nets.items():
            out.write("    - %s %s + USE SIGNAL ;\n" % (name, " ".join("( %s %s )" % item for item in connections)))
        out.write("END NETS\nEND DESIGN\n")


write_def(os.path.join(HERE, "floorplan.def"))
write_def(os.path.join(HERE, "placed.def"))

settings = open(os.path.join(HERE, "..", "..", "..", "flow", "settings.tcl")).read()
settings = re.sub(r"set signal_layers \S+", "set signal_layers M2-M8", settings)
with open(os.path.join(HERE, "settings.tcl"), "w") as out:
    out.write(settings)
