#!/usr/bin/env python3
"""Evaluates a gate form of the estimate clip in the polarity of the layout's nets.

The form's inputs n[11:0] are the half-word register's QN nets (n = ~d) and its output y drives
the write register's multiplexer pins for bit 0, which read either the true bit (--pin true) or
its complement (--pin complement). Over all 4,096 values of a field, y must give bit 0 of the
clipped field, in which 0x800 leaves as 0x801 and every other value as it is. Every gate must be
a master that one spare group holds, no more of a master than one group holds, and every gate
input must take a signal, so that no input of a used spare stays on its tie net. With --out the
form is written as a list that the ECO stage wires: a line a gate, MASTER NAME PIN=NET ...
"""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from spare_sizing import FUNCTIONS, read_settings  # noqa: E402


def read_form(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit("FAIL cannot read %s: %s" % (path, error))
    text = re.sub(r"//[^\n]*", "", text)
    gates = []
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\w+)\s*\((.*?)\)\s*;", text, re.M | re.S):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        gates.append((master, name, pins))
    if not gates:
        sys.exit("FAIL %s holds no gate" % path)
    if re.search(r"\bassign\b", text):
        sys.exit("FAIL %s has an assign; the form must be gates alone" % path)
    return gates


def check_structure(gates, mix):
    drivers = {}
    for master, name, pins in gates:
        short = master.split("_ASAP7")[0]
        if short not in FUNCTIONS or "Y" not in pins:
            sys.exit("FAIL gate %s is a %s, whose function is not known" % (name, master))
        if master not in mix:
            sys.exit("FAIL gate %s is a %s, which no spare group holds" % (name, master))
        if pins["Y"] in drivers or re.match(r"n\[\d+\]$", pins["Y"]):
            sys.exit("FAIL net %s has two drivers" % pins["Y"])
        drivers[pins["Y"]] = name
    if "y" not in drivers:
        sys.exit("FAIL no gate drives y")
    for master, name, pins in gates:
        for pin, net in pins.items():
            if pin == "Y":
                continue
            if re.match(r"n\[(\d+)\]$", net):
                if not 0 <= int(net[2:-1]) < 12:
                    sys.exit("FAIL gate %s reads %s, outside the field" % (name, net))
            elif net not in drivers:
                sys.exit("FAIL input %s of gate %s is on %s, which is no field bit and no gate output: "
                         "a used spare's input must take a signal" % (pin, name, net))


def check_count(gates, mix):
    counts = Counter(master for master, name, pins in gates)
    over = ["%s %d of %d" % (master, number, mix[master]) for master, number in sorted(counts.items())
            if number > mix[master]]
    if over:
        sys.exit("FAIL the form needs more than one group holds: %s" % ", ".join(over))
    return counts


def evaluate(gates, value):
    nets = {"n[%d]" % bit: 1 - ((value >> bit) & 1) for bit in range(12)}
    pending = list(gates)
    while pending:
        progress = False
        for gate in list(pending):
            master, name, pins = gate
            inputs = {pin: net for pin, net in pins.items() if pin != "Y"}
            if all(net in nets for net in inputs.values()):
                nets[pins["Y"]] = FUNCTIONS[master.split("_ASAP7")[0]]({pin: nets[net] for pin, net in inputs.items()})
                pending.remove(gate)
                progress = True
        if not progress:
            sys.exit("FAIL the form has a loop through %s" % ", ".join(gate[1] for gate in pending))
    return nets["y"]


def clip(value):
    return 0x801 if value == 0x800 else value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("form")
    parser.add_argument("--pin", choices=["true", "complement"], required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out")
    args = parser.parse_args()
    mix = read_settings(args.settings)["mix"]
    gates = read_form(args.form)
    check_structure(gates, mix)
    wrong = []
    for value in range(4096):
        expected = clip(value) & 1
        if args.pin == "complement":
            expected = 1 - expected
        if evaluate(gates, value) != expected:
            wrong.append(value)
    if wrong:
        sys.exit("FAIL %s on a %s pin is no symmetric clip: %d of 4096 values differ: %s"
                 % (args.form, args.pin, len(wrong), " ".join("0x%03x" % value for value in wrong[:8])))
    counts = check_count(gates, mix)
    print("%s on a %s pin: the clip over all 4096 values, %d gates (%s), one spare group"
          % (args.form, args.pin, len(gates), ", ".join("%s %d" % (master.split("_ASAP7")[0], number)
                                                      for master, number in sorted(counts.items()))))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("# %s on a %s pin, evaluated by eco/estimate_clip/clip_form.py\n" % (args.form, args.pin))
            for master, name, pins in gates:
                handle.write("%s %s %s\n" % (master, name, " ".join("%s=%s" % item for item in sorted(pins.items()))))


if __name__ == "__main__":
    main()
