#!/usr/bin/env python3
"""Arcs of a block's Liberty model: setup and hold at each named input, clock to output at each named output."""

import argparse
import re
import sys

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def expand(name):
    # scan_in[0:8] stands for scan_in[0] to scan_in[8].
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    stem, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return ["%s[%d]" % (stem, bit) for bit in range(first, last + step, step)]


def groups(text, start, end):
    """Yield (kind, argument, body start, body end) of the groups directly inside text[start:end]."""
    pattern = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth and index < end:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        if depth:
            raise ValueError("unbalanced braces after %s(%s)" % match.group(1, 2))
        yield match.group(1), match.group(2), match.end(), index - 1
        position = index


def attribute(text, name):
    match = re.search(r"^\s*%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, text, re.M)
    return match.group(1).strip() if match else None


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit("arc check: cannot read %s: %s" % (path, error))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    try:
        libraries = list(groups(text, 0, len(text)))
        if len(libraries) != 1 or libraries[0][0] != "library":
            sys.exit("arc check: %s holds no single library group" % path)
        _, _, start, end = libraries[0]
        cells = [group for group in groups(text, start, end) if group[0] == "cell"]
        if len(cells) != 1:
            sys.exit("arc check: %s holds %d cells, not one" % (path, len(cells)))
        pins = {}
        pending = [cells[0][2:]]
        while pending:
            start, end = pending.pop()
            for kind, name, body_start, body_end in groups(text, start, end):
                if kind == "bus":
                    pending.append((body_start, body_end))
                elif kind == "pin":
                    arcs = set()
                    for inner, _, inner_start, inner_end in groups(text, body_start, body_end):
                        if inner == "timing":
                            body = text[inner_start:inner_end]
                            arcs.add((attribute(body, "timing_type") or "combinational", attribute(body, "related_pin")))
                    pins[name] = arcs
    except ValueError as error:
        sys.exit("arc check: cannot parse %s: %s" % (path, error))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clock", action="append", required=True, help="a clock port that arcs may start from")
    parser.add_argument("--setup", action="append", default=[], help="an input that needs setup and hold, bus[a:b] for a range")
    parser.add_argument("--output", action="append", default=[], help="an output that needs clock to output")
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    needs = []
    for name in arguments.setup:
        needs += [(port, ("setup_rising", "hold_rising")) for port in expand(name)]
    for name in arguments.output:
        needs += [(port, ("rising_edge",)) for port in expand(name)]
    if not needs:
        sys.exit("arc check: no port named")

    for path in arguments.models:
        pins = read_pins(path)
        found = 0
        for port, kinds in needs:
            if port not in pins:
                fail("%s: no pin %s" % (path, port))
                continue
            for kind in kinds:
                clocks = sorted(clock for arc_kind, clock in pins[port] if arc_kind == kind and clock in arguments.clock)
                if clocks:
                    found += 1
                else:
                    fail("%s: %s has no %s arc from %s" % (path, port, kind, " or ".join(arguments.clock)))
        print("%s: %d of %d arcs at %d ports" % (path, found, sum(len(kinds) for _, kinds in needs), len(needs)))

    if failures:
        print("arc check: FAIL, %d missing" % len(failures))
        sys.exit(1)
    print("arc check: PASS")


if __name__ == "__main__":
    main()
