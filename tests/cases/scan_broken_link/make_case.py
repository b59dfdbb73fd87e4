#!/usr/bin/env python3
"""Writes the bad case of the scan shift check: a copy of a netlist with one broken chain link.

The scan input of the flip-flop in the middle of chain 3 is taken from the flip-flop two places
before it, so the one between drops out of the chain. The chain then shifts one edge early with
the opposite inversion. The copy is as large as the netlist, so it is written to the build folder
at each run and only this generator is kept.
"""

import argparse
import re
import sys

CHAIN = 3


def members_of(report_path, chain):
    members = []
    current = None
    for line in open(report_path).read().splitlines():
        header = re.fullmatch(r"chain (\d+) \w+ \d+", line)
        if header:
            current = int(header.group(1))
        elif current == chain and line.startswith("  "):
            members.append(line.strip().replace("\\", ""))
    return members


def instance_pattern(name):
    # instance names with brackets or dots are escaped in the netlist and end at a space
    written = re.escape("\\" + name + " ") if re.search(r"[^\w]", name) else re.escape(name) + r"\s"
    return re.compile(r"^(\s*SDFH\w+\s+" + written + r"\s*\()(.*?)(\);)", re.MULTILINE | re.DOTALL)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    members = members_of(args.report, CHAIN)
    if len(members) < 4:
        sys.exit("make_case: chain %d has %d flip-flops in %s" % (CHAIN, len(members), args.report))
    middle = len(members) // 2
    source = instance_pattern(members[middle - 2]).search(text)
    target = instance_pattern(members[middle]).search(text)
    if not source or not target:
        sys.exit("make_case: flip-flops of chain %d not found in %s" % (CHAIN, args.netlist))
    output = re.search(r"\.QN\(([^)]*)\)", source.group(2))
    scan_input = re.search(r"\.SI\(([^)]*)\)", target.group(2))
    if not output or not scan_input:
        sys.exit("make_case: no QN or SI connection found")

    connections = target.group(2).replace(scan_input.group(0), ".SI(%s)" % output.group(1))
    text = text[:target.start(2)] + connections + text[target.end(2):]
    with open(args.out, "w") as out:
        out.write(text)
    print("make_case: %s now shifts from %s, so %s leaves chain %d" % (
        members[middle], members[middle - 2], members[middle - 1], CHAIN))


if __name__ == "__main__":
    main()
