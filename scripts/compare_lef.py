#!/usr/bin/env python3
"""Compares the signal pins of a block's LEF abstract with the frozen pin list (name, layer, place
and size of each), and the abstract's size with the floorplan's die. A missing or extra pin fails,
and so does a file that cannot be read."""

import argparse
import re
import sys

from freeze_pins import read_frozen, read_text

SHOWN_FAILURES = 10


def read_die(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        print("FAIL %s has no UNITS or DIEAREA statement" % path)
        sys.exit(1)
    return int(units.group(1)), tuple(int(value) for value in die.groups())


def read_abstract(path, units):
    text = read_text(path)
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        print("FAIL %s holds no MACRO" % path)
        sys.exit(1)
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        print("FAIL %s gives no SIZE" % path)
        sys.exit(1)
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE (\w+) ;", pin.group(2), re.M)
        if use and use.group(1) != "SIGNAL":
            continue
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x0, y0, x1, y1 = (round(float(value) * units) for value in words[1:5])
                shapes.append((layer, x0, y0, x1, y1))
        pins[pin.group(1)] = shapes
    return tuple(round(float(value) * units) for value in size.groups()), pins


def micron(values, units):
    return " ".join("%.3f" % (value / units) for value in values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", required=True, help="frozen pin list")
    parser.add_argument("--floorplan", required=True, help="DEF whose DIEAREA the abstract must match")
    parser.add_argument("abstract")
    arguments = parser.parse_args()

    units, die = read_die(arguments.floorplan)
    frozen = read_frozen(arguments.pins, units)
    size, pins = read_abstract(arguments.abstract, units)
    failures = []

    # The abstract's origin is the die's lower left corner, where the frozen places are the DEF's.
    die_size = (die[2] - die[0], die[3] - die[1])
    if size != die_size:
        failures.append("size %s um differs from the die of %s, %s um" % (
            micron(size, units), arguments.floorplan, micron(die_size, units)))

    for name in sorted(frozen):
        layer, x, y, width, height = frozen[name]
        if name not in pins:
            failures.append("pin %s is missing from the abstract" % name)
            continue
        if len(pins[name]) != 1:
            failures.append("pin %s has %d shapes, frozen with one" % (name, len(pins[name])))
            continue
        shape_layer, x0, y0, x1, y1 = pins[name][0]
        found = (shape_layer, (x0 + x1) / 2 + die[0], (y0 + y1) / 2 + die[1], x1 - x0, y1 - y0)
        if found != (layer, x, y, width, height):
            failures.append("pin %s stands at %s %s, frozen at %s %s (centre and size)" % (
                name, shape_layer, micron(found[1:], units), layer, micron((x, y, width, height), units)))
    for name in sorted(set(pins) - set(frozen)):
        failures.append("pin %s is not in the frozen list" % name)

    for message in failures[:SHOWN_FAILURES]:
        print("FAIL " + message)
    if len(failures) > SHOWN_FAILURES:
        print("FAIL ... %d more" % (len(failures) - SHOWN_FAILURES))
    if failures:
        print("abstract: FAIL, %d difference%s from %s and %s" % (
            len(failures), "" if len(failures) == 1 else "s", arguments.pins, arguments.floorplan))
        return 1
    print("abstract: PASS, %d signal pins as frozen in %s and a size of %s um" % (
        len(frozen), arguments.pins, micron(size, units)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
