#!/usr/bin/env python3
"""Standard-cell power of the idle window against the full-load window, from the bench's activity."""

import argparse
import re
import sys

WINDOW_FIGURES = ["full_load_start_ns", "full_load_end_ns", "idle_start_ns", "idle_end_ns"]
TIME_UNITS = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}


def fail(message):
    sys.exit("power: " + message)


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail("cannot read %s %s: %s" % (what, path, error))


# window figures

def read_figures(path):
    figures = {}
    for line in read_text(path, "bench log").splitlines():
        match = re.match(r"FIGURE (\w+) (-?[0-9.]+)\s*$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def windows(args):
    lines = read_text(args.log, "bench log").splitlines()
    last = [line for line in lines if line.strip() and not line.startswith("- ")]
    if not last or last[-1].strip() != "BENCH PASS":
        fail("the workload run in %s did not end with BENCH PASS" % args.log)
    figures = read_figures(args.log)
    missing = [name for name in WINDOW_FIGURES if name not in figures]
    if missing:
        fail("%s lacks the figures %s" % (args.log, " ".join(missing)))

    full = (figures["full_load_start_ns"], figures["full_load_end_ns"])
    idle = (figures["idle_start_ns"], figures["idle_end_ns"])
    for name, (start, end) in (("full-load", full), ("idle", idle)):
        if end - start < args.min_ns:
            fail("the %s window runs from %.3f to %.3f ns, shorter than %.0f ns" % (name, start, end, args.min_ns))
    if idle[0] < full[1]:
        fail("the idle window starts at %.3f ns, before the full-load window ends at %.3f ns" % (idle[0], full[1]))

    # The simulator counts time in picoseconds, the bench's precision.
    for name, (start, end) in (("full_load", full), ("idle", idle)):
        print("%s %d %d" % (name, round(start * 1000.0), round(end * 1000.0)))


# activity

def saif_tokens(text):
    return re.findall(r'\(|\)|"[^"]*"|[^\s()]+', text)


def parse_saif(path):
    """Return the file as nested lists of its tokens."""
    tokens = saif_tokens(read_text(path, "activity file"))
    position = 0

    def parse_list():
        nonlocal position
        if tokens[position] != "(":
            raise ValueError("expected ( at token %d" % position)
        position += 1
        items = []
        while tokens[position] != ")":
            if tokens[position] == "(":
                items.append(parse_list())
            else:
                items.append(tokens[position])
                position += 1
        position += 1
        return items

    try:
        root = parse_list()
    except (IndexError, ValueError) as error:
        fail("cannot parse the activity file %s: %s" % (path, error))
    if not root or root[0] != "SAIFILE":
        fail("%s is not a SAIF file" % path)
    return root


def saif_header(root, path):
    header = {}
    for item in root[1:]:
        if isinstance(item, list) and item and item[0] in ("TIMESCALE", "DURATION", "DIVIDER"):
            header[item[0]] = item[1:]
    try:
        duration = float(header["DURATION"][0])
        scale_text = "".join(header["TIMESCALE"])
        match = re.match(r"(1|10|100)(fs|ps|ns|us)$", scale_text)
        timescale = (int(match.group(1)), match.group(2))
    except (KeyError, IndexError, ValueError, AttributeError):
        fail("%s has no usable DURATION and TIMESCALE" % path)
    if duration <= 0:
        fail("%s covers no time (DURATION %s)" % (path, header["DURATION"][0]))
    return duration, timescale


def find_instance(items, path):
    for name in path:
        found = None
        for item in items:
            if isinstance(item, list) and len(item) > 1 and item[0] == "INSTANCE" and unescape(item[1]) == name:
                found = item
                break
        if found is None:
            return None
        items = found[2:]
    return items


def unescape(name):
    return name.strip('"').replace("\\", "")


def net_durations(items):
    nets = {}
    for item in items:
        if isinstance(item, list) and item and item[0] == "NET":
            for net in item[1:]:
                states = {}
                for state in net[1:]:
                    if isinstance(state, list) and len(state) == 2:
                        states[state[0]] = int(state[1])
                nets[unescape(net[0])] = states
    return nets


def def_connections(path):
    """Return the pins on each net of a DEF file, ports as (None, port)."""
    connections = {}
    section = False
    statement = []
    for line in read_text(path, "DEF").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "NETS":
            section = True
            continue
        if not section:
            continue
        if words[0] == "END" and words[1:2] == ["NETS"]:
            break
        statement.extend(words)
        if ";" not in words:
            continue
        name = statement[1]
        pins = []
        index = 2
        while index + 3 < len(statement) and statement[index] == "(":
            instance, pin = statement[index + 1], statement[index + 2]
            pins.append((None if instance == "PIN" else instance, pin))
            index += 4
        connections[name] = pins
        statement = []
    if not connections:
        fail("%s has no NETS section" % path)
    return connections


# OpenROAD's SAIF reader looks up an instance by its name as written, so each cell keeps the name
# that the DEF gives it. Its pin names are unescaped before they are looked up.
SAIF_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\]\\.]*$")


def saif_pin(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def state_text(states):
    return " ".join("(%s %d)" % (state, states.get(state, 0)) for state in ("T0", "T1", "TX", "TC"))


def activity(args):
    root = parse_saif(args.saif)
    duration, timescale = saif_header(root, args.saif)
    if args.window_ps is not None:
        covered = duration * timescale[0] * TIME_UNITS[timescale[1]] / TIME_UNITS["ps"]
        if abs(covered - args.window_ps) > 1:
            fail("%s covers %.0f ps, but its window is %d ps long" % (args.saif, covered, args.window_ps))
    scope = args.scope.split("/")
    items = find_instance(root[1:], scope)
    if items is None:
        fail("%s has no instance %s" % (args.saif, args.scope))
    nets = net_durations(items)
    if not nets:
        fail("%s holds no net activity under %s" % (args.saif, args.scope))

    ports = []
    cells = {}
    missing = []
    for net, pins in def_connections(args.def_file).items():
        if not pins:
            continue
        states = nets.get(unescape(net))
        if states is None:
            missing.append(net)
            continue
        for instance, pin in pins:
            if instance is None:
                ports.append((pin, states))
            else:
                cells.setdefault(instance, []).append((pin, states))

    if missing:
        print("power: %d nets of the DEF have no activity, e.g. %s" % (len(missing), " ".join(missing[:5])))
    if len(missing) > args.max_missing:
        fail("%d nets of %s have no activity in %s, %d allowed" % (len(missing), args.def_file, args.saif, args.max_missing))
    toggling = sum(1 for states in nets.values() if states.get("TC", 0) > 0)
    if toggling == 0:
        fail("no net toggles in %s" % args.saif)

    bad = [name for name in cells if not SAIF_NAME.match(name)]
    if bad:
        fail("instance names that the SAIF reader cannot take, e.g. %s" % " ".join(bad[:5]))

    with open(args.out, "w") as out:
        out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n")
        out.write("(DIVIDER / )\n(TIMESCALE %d %s)\n(DURATION %d)\n" % (timescale[0], timescale[1], duration))
        for name in scope:
            out.write("(INSTANCE %s\n" % name)
        out.write("(NET\n")
        for pin, states in sorted(ports, key=lambda entry: entry[0]):
            out.write("(%s %s)\n" % (saif_pin(pin), state_text(states)))
        out.write(")\n")
        for instance in sorted(cells):
            out.write("(INSTANCE %s\n(NET\n" % instance)
            for pin, states in sorted(cells[instance], key=lambda entry: entry[0]):
                out.write("(%s %s)\n" % (saif_pin(pin), state_text(states)))
            out.write(")\n)\n")
        out.write(")\n" * len(scope))
        out.write(")\n")
    print("power: %s: %d nets, %d toggling, %d cells over %.0f %s" % (
        args.out, len(nets), toggling, len(cells), duration * timescale[0], timescale[1]))


# check

def read_power(path):
    """Return the power groups of a report_power table in watts, and the annotation counts."""
    text = read_text(path, "power report")
    groups = {}
    for line in text.splitlines():
        match = re.match(r"(Sequential|Combinational|Clock|Macro|Pad|Total)\s+"
                         r"(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s+\S+%)?\s*$", line)
        if match:
            try:
                groups[match.group(1)] = [float(value) for value in match.group(2, 3, 4, 5)]
            except ValueError:
                fail("cannot read the %s line of %s" % (match.group(1), path))
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
        if name not in groups:
            fail("%s has no %s line of a power table" % (path, name))

    annotation = {}
    for line in text.splitlines():
        match = re.match(r"(saif|vcd|unannotated|user|input|constant|propagated|clock)\s+(\d+)\s*$", line)
        if match:
            annotation[match.group(1)] = int(match.group(2))
    return groups, annotation


def window_power(path, name, args):
    groups, annotation = read_power(path)
    total = groups["Total"][3]
    macro = groups["Macro"][3]
    cells = total - macro
    if total <= 0 or cells <= 0:
        fail("%s gives no standard-cell power (total %.3e W, macros %.3e W)" % (path, total, macro))
    annotated = annotation.get("saif", 0)
    unannotated = annotation.get("unannotated")
    if unannotated is None:
        fail("%s has no activity annotation table" % path)
    share = 100.0 * annotated / max(1, annotated + unannotated)
    if share < args.min_annotated_pct:
        fail("%s: only %.1f%% of the pins take their activity from the simulation, %.0f%% needed" % (
            path, share, args.min_annotated_pct))
    return {"name": name, "total": total, "macro": macro, "cells": cells, "annotated": share,
            "groups": groups}


def check(args):
    full = window_power(args.full, "full load", args)
    idle = window_power(args.idle, "idle", args)
    ratio = 100.0 * idle["cells"] / full["cells"]

    rows = []
    rows.append("%-10s %12s %12s %12s %12s %12s %10s" % (
        "window", "sequential", "combin.", "clock", "macros", "cells", "annotated"))
    for window in (full, idle):
        groups = window["groups"]
        rows.append("%-10s %9.3f mW %9.3f mW %9.3f mW %9.3f mW %9.3f mW %9.1f%%" % (
            window["name"], groups["Sequential"][3] * 1e3, groups["Combinational"][3] * 1e3,
            groups["Clock"][3] * 1e3, window["macro"] * 1e3, window["cells"] * 1e3, window["annotated"]))
    verdict = "pass" if ratio <= args.limit_pct else "FAIL"
    rows.append("full-load standard-cell power %.3f mW, idle %.3f mW, idle against full load %.2f%%, limit %.0f%%: %s" % (
        full["cells"] * 1e3, idle["cells"] * 1e3, ratio, args.limit_pct, verdict))
    text = "\n".join(rows) + "\n"
    sys.stdout.write(text)
    if args.summary:
        with open(args.summary, "w") as out:
            out.write(text)
    if ratio > args.limit_pct:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("windows", help="print both windows in picoseconds")
    command.add_argument("--log", required=True, help="log of the bench's workload run")
    command.add_argument("--min-ns", type=float, default=100.0, help="shortest window taken")
    command.set_defaults(run=windows)

    command = commands.add_parser("activity", help="activity by cell pin from activity by net")
    command.add_argument("--saif", required=True, help="the simulator's activity by net")
    command.add_argument("--def", dest="def_file", required=True, help="the layout that was simulated")
    command.add_argument("--scope", default="mud_tb/dut")
    command.add_argument("--max-missing", type=int, default=0, help="nets allowed without activity")
    command.add_argument("--window-ps", type=int, help="length of the window that the file must cover")
    command.add_argument("--out", required=True)
    command.set_defaults(run=activity)

    command = commands.add_parser("check", help="idle against full-load power")
    command.add_argument("--full", required=True, help="power report of the full-load window")
    command.add_argument("--idle", required=True, help="power report of the idle window")
    command.add_argument("--limit-pct", type=float, default=15.0)
    command.add_argument("--min-annotated-pct", type=float, default=90.0)
    command.add_argument("--summary", help="file for the table")
    command.set_defaults(run=check)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
