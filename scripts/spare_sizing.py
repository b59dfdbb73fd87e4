#!/usr/bin/env python3
"""The spare cells' sizing case: a gate sketch of a late change, counted against the spare groups.

need   evaluates the sketch over every input against the change it stands for (the symmetric
       clip of a 12-bit field), and prints the masters that the settings' copies of it take.
count  reads a layout's DEF, finds the spare groups within reach of the units named for the
       case, and fails unless their cells hold the sketch's copies.
"""

import argparse
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

REGISTER_MASTERS = ("SDFH", "DFF", "ASYNC")

# the logic of the masters that the spare groups hold, by output
FUNCTIONS = {
    "INVx1": lambda p: 1 - p["A"],
    "BUFx2": lambda p: p["A"],
    "NAND2x1": lambda p: 1 - (p["A"] & p["B"]),
    "NOR2x1": lambda p: 1 - (p["A"] | p["B"]),
    "NAND3x1": lambda p: 1 - (p["A"] & p["B"] & p["C"]),
    "NOR3x1": lambda p: 1 - (p["A"] | p["B"] | p["C"]),
    "AND4x1": lambda p: p["A"] & p["B"] & p["C"] & p["D"],
    "OR4x1": lambda p: p["A"] | p["B"] | p["C"] | p["D"],
    "AO21x1": lambda p: (p["A1"] & p["A2"]) | p["B"],
    "AOI22x1": lambda p: 1 - ((p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
    "XOR2x1": lambda p: p["A"] ^ p["B"],
}


def read_settings(path):
    names = ["spare_mix", "spare_sizing_sketch", "spare_sizing_copies", "spare_sizing_units",
             "spare_sizing_reach", "spare_prefix"]
    script = "source {%s}\n" % os.path.abspath(path)
    for name in names:
        script += "puts \"%s=[join [set %s] { }]\"\n" % (name, name)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            cwd=os.path.dirname(os.path.dirname(os.path.abspath(path))))
    if result.returncode != 0:
        sys.exit("FAIL cannot read %s: %s" % (path, result.stderr.strip()))
    settings = {}
    for line in result.stdout.splitlines():
        if "=" in line:
            name, value = line.split("=", 1)
            settings[name] = value
    missing = [name for name in names if name not in settings]
    if missing:
        sys.exit("FAIL %s sets no %s" % (path, ", ".join(missing)))
    words = settings["spare_mix"].split()
    if len(words) % 3:
        sys.exit("FAIL spare_mix is not a list of kind, master and count")
    mix = Counter()
    for index in range(0, len(words), 3):
        mix[words[index + 1]] += int(words[index + 2])
    return {
        "mix": mix,
        "sketch": settings["spare_sizing_sketch"],
        "copies": int(settings["spare_sizing_copies"]),
        "units": settings["spare_sizing_units"].split(),
        "reach": float(settings["spare_sizing_reach"]),
        "prefix": settings["spare_prefix"],
    }


def read_sketch(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    gates = []
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\w+)\s*\((.*?)\)\s*;", text, re.M | re.S):
        master, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        gates.append((master, name, {pin: net.strip() for pin, net in pins.items()}))
    assigns = re.findall(r"assign\s+q\[(\d+):(\d+)\]\s*=\s*d\[(\d+):(\d+)\]\s*;", text)
    if not gates:
        sys.exit("FAIL the sketch %s holds no gate" % path)
    return gates, assigns


def evaluate(gates, assigns, value):
    nets = {"d[%d]" % bit: (value >> bit) & 1 for bit in range(12)}
    nets["tie_hi"] = 1
    pending = list(gates)
    while pending:
        progress = False
        for gate in list(pending):
            master, name, pins = gate
            short = master.split("_ASAP7")[0]
            inputs = {pin: net for pin, net in pins.items() if pin != "Y"}
            if all(net in nets for net in inputs.values()):
                nets[pins["Y"]] = FUNCTIONS[short]({pin: nets[net] for pin, net in inputs.items()})
                pending.remove(gate)
                progress = True
        if not progress:
            sys.exit("FAIL the sketch has gates whose inputs are never driven: %s"
                     % ", ".join(gate[1] for gate in pending))
    for high, low, d_high, d_low in assigns:
        for offset in range(int(high) - int(low) + 1):
            nets["q[%d]" % (int(low) + offset)] = nets["d[%d]" % (int(d_low) + offset)]
    missing = [bit for bit in range(12) if "q[%d]" % bit not in nets]
    if missing:
        sys.exit("FAIL the sketch drives no q[%d]" % missing[0])
    return sum(nets["q[%d]" % bit] << bit for bit in range(12))


def clip(value):
    """the change the sketch stands for: -2048 goes out as -2047"""
    return 0x801 if value == 0x800 else value


def need(settings):
    gates, assigns = read_sketch(settings["sketch"])
    for master, name, pins in gates:
        if master not in settings["mix"]:
            sys.exit("FAIL the sketch's gate %s is a %s, which no spare group holds" % (name, master))
        if master.split("_ASAP7")[0] not in FUNCTIONS or "Y" not in pins:
            sys.exit("FAIL the sketch's gate %s has no known function" % name)
    wrong = [value for value in range(4096) if evaluate(gates, assigns, value) != clip(value)]
    if wrong:
        sys.exit("FAIL the sketch is no symmetric clip: %d of 4096 inputs differ, the first 0x%03x"
                 % (len(wrong), wrong[0]))
    counts = Counter(master for master, name, pins in gates)
    return Counter({master: number * settings["copies"] for master, number in counts.items()})


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit("FAIL cannot read %s: %s" % (path, error))
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("FAIL %s has no COMPONENTS" % path)
    components = {}
    for item in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", item, re.S)
        if match:
            name, master, x, y = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / dbu, int(y) / dbu)
    return components


def count(settings, def_path, needed):
    components = read_def(def_path)
    centres = []
    for unit in settings["units"]:
        points = [(x, y) for name, (master, x, y) in components.items()
                  if name.split(".")[0] == unit and master.startswith(REGISTER_MASTERS)]
        if not points:
            sys.exit("FAIL the sizing unit %s has no registers in %s" % (unit, def_path))
        centres.append((unit, sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points)))
    groups = defaultdict(list)
    pattern = re.compile(r"^%s_x(\d+)_y(\d+)_([a-z])_" % re.escape(settings["prefix"]))
    for name, (master, x, y) in components.items():
        match = pattern.match(name)
        if match:
            groups[match.groups()].append((master, x, y))
    if not groups:
        sys.exit("FAIL %s holds no spare group" % def_path)
    near = []
    held = Counter()
    for key, cells in sorted(groups.items()):
        x = sum(cell[1] for cell in cells) / len(cells)
        y = sum(cell[2] for cell in cells) / len(cells)
        distance = min(math.hypot(x - cx, y - cy) for unit, cx, cy in centres)
        if distance <= settings["reach"]:
            near.append((key, distance))
            held.update(cell[0] for cell in cells)
    for unit, cx, cy in centres:
        print("     registers of %s centre at %.1f %.1f um" % (unit, cx, cy))
    print("     %d of %d spare groups lie within %.0f um of %s" % (len(near), len(groups), settings["reach"],
                                                                " or ".join(settings["units"])))
    short = []
    for master, number in sorted(needed.items()):
        print("     %-20s sketch %2d, held %3d" % (master, number, held[master]))
        if held[master] < number:
            short.append("%s %d of %d" % (master, held[master], number))
    if short:
        print("FAIL the groups near %s do not hold the sizing case: %s" % (" and ".join(settings["units"]), "; ".join(short)))
        return 1
    print("sizing case: %d groups near %s hold the sketch's %d gates"
          % (len(near), " and ".join(settings["units"]), sum(needed.values())))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["need", "count"])
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--def", dest="def_path", help="the layout for count")
    parser.add_argument("--sketch", help="a sketch in place of the settings' one")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    if args.sketch:
        settings["sketch"] = args.sketch
    needed = need(settings)
    if args.action == "need":
        print(" ".join("%s %d" % item for item in sorted(needed.items())))
        return 0
    if not args.def_path:
        sys.exit("FAIL count needs --def")
    return count(settings, args.def_path, needed)


if __name__ == "__main__":
    sys.exit(main())
