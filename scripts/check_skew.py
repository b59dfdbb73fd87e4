#!/usr/bin/env python3
"""Skew of clk within the compute domain at every corner, from the clock arrivals at its sinks."""

import argparse
import os
import re
import sys

# The specification's limit on skew within the compute domain.
SKEW_LIMIT_PS = 80.0
HEADER = "sink,kind,rise_arrival_ps"
KINDS = ("register", "sram")
DEFAULT_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                "fakeregfile_128x64.lef", "fakeregfile_64x64.lef")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit("skew check: cannot read %s: %s" % (path, error))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if not use or use.group(1) not in ("POWER", "GROUND"):
                    pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[name] = {"block": bool(kind and kind.group(1) == "BLOCK"), "pins": pins}
    return masters


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit("skew check: cannot read %s: %s" % (path, error))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        sys.exit("skew check: %s holds %d modules, and only a flat netlist can be traced" % (path, len(modules)))
    instances = {}
    loads = {}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)\s*\)", body):
            net = net.strip().lstrip("\\")
            connections[pin] = net
            loads.setdefault(net, []).append((name, pin))
        instances[name] = (master, connections)
    return instances, loads


def clock_sinks(instances, loads, masters, port):
    # The clock passes buffers, inverters and clock gates (CLK to GCLK), and ends at a clock pin of
    # a register or at a pin of a register file.
    sinks = {}
    others = []
    pending = [port]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master_name, connections = instances[name]
            master = masters.get(master_name)
            if master is None:
                sys.exit("skew check: no LEF for %s of %s" % (master_name, name))
            if master["pins"].get(pin) != "INPUT":
                continue
            outputs = [other for other, direction in master["pins"].items() if direction == "OUTPUT"]
            inputs = [other for other, direction in master["pins"].items() if direction == "INPUT"]
            if master["block"]:
                sinks["%s/%s" % (name, pin)] = "sram"
            elif "GCLK" in outputs and pin == "CLK":
                pending.append(connections.get("GCLK"))
            elif len(inputs) == 1 and len(outputs) == 1:
                pending.append(connections.get(outputs[0]))
            elif pin == "CLK":
                sinks["%s/%s" % (name, pin)] = "register"
            else:
                others.append("%s/%s" % (name, pin))
    return sinks, others


def read_arrivals(path, corner):
    rows = {}
    problems = []
    count = None
    with open(path) as lines:
        header = lines.readline().rstrip("\n")
        if header != HEADER:
            problems.append("the first line is %r, not the header %r" % (header[:80], HEADER))
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split(",")
            if count is not None:
                problems.append("line %d follows the count: %r" % (number, line.strip()[:80]))
            elif len(fields) == 2 and fields[0] == "sinks" and fields[1].isdigit():
                count = int(fields[1])
            elif len(fields) == 3 and fields[1] in KINDS and fields[2] == "none":
                problems.append("no clock arrival at %s" % fields[0])
            elif len(fields) == 3 and fields[1] in KINDS and re.fullmatch(r"-?\d+(\.\d*)?", fields[2]):
                if fields[0] in rows:
                    problems.append("%s is listed twice" % fields[0])
                rows[fields[0]] = (fields[1], float(fields[2]))
            else:
                problems.append("line %d is not understood: %r" % (number, line.strip()[:80]))
    if count is None:
        problems.append("no count line, so the file may be cut short")
    elif count != len(rows):
        problems.append("the count line gives %d sinks, and %d are listed" % (count, len(rows)))
    for problem in problems[:10]:
        fail("%s: %s" % (corner, problem))
    if len(problems) > 10:
        fail("%s: %d more lines that cannot be read" % (corner, len(problems) - 10))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist of the layout, for the sinks of clk")
    parser.add_argument("--reports", required=True, help="folder of skew_CORNER.csv")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    masters = read_lef_masters([os.path.join(platform, name) for name in DEFAULT_LEFS] + arguments.lef)
    instances, loads = read_netlist(arguments.netlist)
    expected, others = clock_sinks(instances, loads, masters, arguments.clock)
    registers = sum(1 for kind in expected.values() if kind == "register")
    print("%s in %s: %d sinks, %d register clock pins and %d register file clock pins" % (
        arguments.clock, arguments.netlist, len(expected), registers, len(expected) - registers))
    if others:
        print("     %d other loads of the clock, such as %s" % (len(others), others[0]))
    if not expected:
        fail("the netlist has no sink of %s" % arguments.clock)

    print("%-8s %6s %8s %8s %8s   %s" % ("corner", "sinks", "min ps", "max ps", "skew ps", "earliest and latest sink"))
    details = []
    for corner in arguments.corners:
        path = os.path.join(arguments.reports, "skew_%s.csv" % corner)
        if not os.path.exists(path):
            fail("%s: no arrivals, %s is missing" % (corner, path))
            continue
        try:
            rows = read_arrivals(path, corner)
        except (OSError, UnicodeDecodeError) as error:
            fail("%s: cannot read %s: %s" % (corner, path, error))
            continue
        if not rows:
            fail("%s: no sinks in %s" % (corner, path))
            continue
        ordered = sorted(rows.items(), key=lambda item: item[1][1])
        earliest, latest = ordered[0], ordered[-1]
        skew = latest[1][1] - earliest[1][1]
        print("%-8s %6d %8.1f %8.1f %8.1f   %s (%s), %s (%s)" % (
            corner, len(rows), earliest[1][1], latest[1][1], skew, earliest[0], earliest[1][0], latest[0], latest[1][0]))

        missing = sorted(set(expected) - set(rows))
        if missing:
            fail("%s: %d of the netlist's %d sinks are missing, such as %s" % (
                corner, len(missing), len(expected), missing[0]))
        strange = sorted(set(rows) - set(expected))
        if strange:
            fail("%s: %d sinks are not on the netlist's tree of %s, such as %s" % (
                corner, len(strange), arguments.clock, strange[0]))
        wrong = sorted(name for name in set(rows) & set(expected) if rows[name][0] != expected[name])
        if wrong:
            fail("%s: %d sinks of the wrong kind, such as %s" % (corner, len(wrong), wrong[0]))
        for kind in KINDS:
            arrivals = [arrival for name, (sort, arrival) in rows.items() if sort == kind]
            if arrivals:
                details.append("%-8s %d %s pins from %.1f to %.1f ps" % (corner, len(arrivals), kind, min(arrivals), max(arrivals)))
        if skew > SKEW_LIMIT_PS:
            fail("%s: skew %.1f ps, above the specification's %.0f ps, from %s to %s" % (
                corner, skew, SKEW_LIMIT_PS, earliest[0], latest[0]))
    for line in details:
        print("     " + line)

    if failures:
        print("skew check: FAIL, %d %s" % (len(failures), "failure" if len(failures) == 1 else "failures"))
        return 1
    print("skew check: PASS, every corner within the specification's %.0f ps" % SKEW_LIMIT_PS)
    return 0


if __name__ == "__main__":
    sys.exit(main())
