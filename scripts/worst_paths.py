#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, named by recurrence stage or interface."""

import argparse
import os
import re
import sys

# sign-off's timing session prints times in ns
REPORTS = (
    ("setup", "SS", "timing/func/SS/setup.rpt", "max"),
    ("hold", "SS", "timing/func/SS/hold.rpt", "min"),
    ("hold", "FF", "timing/func/FF/hold.rpt", "min"),
)
CLOCK_GROUPS = ("clk", "ring_clk")

STAGES = (
    (1, "lane copy", r"^g_lane\[\d+\]\.u_lane\.copy_[iq]\["),
    (2, "product stage 1", r"^g_lane\[\d+\]\.u_lane\.product_(ii|iq|qi|qq)\["),
    (3, "product stage 2", r"^g_lane\[\d+\]\.u_lane\.(final|old)_[iq]\["),
    (4, "residual file and lane output", r"^g_lane\[\d+\]\.u_lane\.residual_(file|i|q)\["),
    (5, "update input", r"^u_update\.input_[iq]\["),
    (6, "scale stage 1", r"^u_update\.scale_(low|high)_[iq]\[|^u_update\.scale_negative_[iq]\$"),
    (7, "scale stage 2", r"^u_update\.round_(change|old)_[iq]\["),
    (8, "update result", r"^u_update\.result_(change|high|low|sum)_[iq]\[|^u_update\.result_(over|under)_[iq]\$"),
    (9, "broadcast register", r"^u_update\.broadcast_[iq]\["),
)

PORTS = (
    (r"^gram_", "Gram port"),
    (r"^prior_", "priors port"),
    (r"^res_", "results port"),
    (r"^ring_", "register ring"),
    (r"^scan_", "scan"),
    (r"^(clk|rst_n)$", "compute clock and reset"),
)

UNITS = (
    (r"^g_lane\[(\d+)\]\.u_lane\.gram_[iq]\[", "lane {0} Gram operand"),
    (r"^g_lane\[(\d+)\]\.u_lane\.b_[iq]\[", "lane {0} matched-filter operand"),
    (r"^g_lane\[(\d+)\]\.", "lane {0}"),
    (r"^u_stager\.", "stager (Gram port)"),
    (r"^u_prior_in\.", "priors port"),
    (r"^u_res_out\.", "results port"),
    (r"^u_ring\.", "register ring"),
    (r"^u_sequencer\.", "sequencer"),
    (r"^u_update\.", "update unit"),
    (r"^u_output\.", "output unit"),
    (r"^u_gate_\w+\.", "root clock gate"),
    (r"^u_port_gate_\w+\.", "register file port clock gate"),
    (r"^u_sram_(\w+)\.", "register file {0}"),
    (r"^u_reset_\w+\.", "reset synchronizer"),
    (r"^clockgate\$_\d+$", "clock gate from synthesis"),
)

ROW_DESCRIPTIONS = (
    r"[v^] \S+ \(\S+\)",
    r"clock \S+ \((rise|fall) edge\)",
    r"clock source latency",
    r"clock network delay \((propagated|ideal)\)",
    r"clock uncertainty",
    r"clock reconvergence pessimism",
    r"library (setup|hold) time",
    r"clock gating (setup|hold) time",
    r"data (required|arrival) time",
    r"slack \((MET|VIOLATED)\)",
    r"(max|min)_delay",
    r"[v^] (input|output) external delay",
    r"(input|output) external delay",
    r"time borrowed from endpoint",
    r"time given to startpoint",
)
ROW = re.compile(r"^\s*(?:-?\d+(?:\.\d+)?\s+){1,5}(?P<description>\S.*?)\s*$")
DESCRIPTION = re.compile("^(?:" + "|".join(ROW_DESCRIPTIONS) + ")$")
HEADER = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
QUALIFIER = re.compile(r"^\s+\((.*)\)$")


class ReportError(Exception):
    pass


def parse_report(path, path_type):
    if not os.path.isfile(path):
        raise ReportError("%s is missing" % path)
    paths = []
    current = None
    last_point = None
    data_pin = None
    with open(path) as report:
        lines = report.read().splitlines()
    for number, line in enumerate(lines, 1):
        where = "%s:%d" % (path, number)
        point = POINT.match(line)
        if point:
            kind, name, qualifier = point.groups()
            if kind == "Startpoint":
                if current is not None:
                    raise ReportError("%s: a path starts before the last one gave its slack" % where)
                current = {"start": name, "start_kind": qualifier}
            elif current is None or "end" in current:
                raise ReportError("%s: an endpoint without its startpoint" % where)
            else:
                current["end"] = name
                current["end_kind"] = qualifier
            last_point = kind if qualifier is None else None
            data_pin = None
            continue
        qualifier = QUALIFIER.match(line)
        if qualifier and last_point:
            current["start_kind" if last_point == "Startpoint" else "end_kind"] = qualifier.group(1)
            last_point = None
            continue
        last_point = None
        if not line.strip() or re.match(r"^-+$", line) or HEADER.match(line):
            continue
        if re.match(r"^\[WARNING [A-Z]+-\d+\] ", line):
            continue
        group = re.match(r"^Path Group: (.+)$", line)
        if group and current is not None:
            current["group"] = group.group(1).strip()
            continue
        kind = re.match(r"^Path Type: (max|min)$", line)
        if kind and current is not None:
            if kind.group(1) != path_type:
                raise ReportError("%s: path type %s in a report of %s paths" % (where, kind.group(1), path_type))
            current["type"] = kind.group(1)
            continue
        row = ROW.match(line)
        if row and current is not None and DESCRIPTION.match(row.group("description")):
            description = row.group("description")
            if description[0] in "v^" and "external delay" not in description:
                data_pin = description.split()[1]
            elif description == "data arrival time" and "end_pin" not in current:
                current["end_pin"] = data_pin
            elif description.startswith("slack ("):
                for key in ("end", "group", "type", "end_pin"):
                    if not current.get(key):
                        raise ReportError("%s: a path without its %s" % (where, key.replace("_", " ")))
                current["slack_ps"] = float(line.split()[0]) * 1000.0
                paths.append(current)
                current = None
            continue
        raise ReportError("%s: cannot read the line %r" % (where, line.strip()))
    if current is not None:
        raise ReportError("%s: the last path has no slack" % path)
    if not paths:
        raise ReportError("%s holds no path" % path)
    groups = {entry["group"] for entry in paths}
    for clock in CLOCK_GROUPS:
        if clock not in groups:
            raise ReportError("%s has no section for the path group %s" % (path, clock))
    return paths


def stage_of(name):
    for number, work, expression in STAGES:
        if re.search(expression, name):
            return number, work
    return None


def unit_of(name, kind):
    if kind and ("input port" in kind or "output port" in kind):
        for expression, interface in PORTS:
            if re.search(expression, name):
                return interface
        raise ReportError("the port %s belongs to no interface" % name)
    stage = stage_of(name)
    if stage:
        return "stage %d (%s)" % stage
    for expression, unit in UNITS:
        match = re.search(expression, name)
        if match:
            return unit.format(*match.groups())
    raise ReportError("%s belongs to no stage or unit" % name)


def clock_of(kind):
    match = re.search(r"clocked by (\S+)", kind or "")
    return match.group(1) if match else None


def belongs_to(path):
    start_unit = unit_of(path["start"], path["start_kind"])
    end_unit = unit_of(path["end"], path["end_kind"])
    start_port = "input port" in (path["start_kind"] or "")
    end_port = "output port" in (path["end_kind"] or "")
    end_stage = stage_of(path["end"])
    start_stage = stage_of(path["start"])
    if path["end_pin"].endswith("/SI"):
        text = "scan link in " + end_unit if start_unit == end_unit else "scan link, %s to %s" % (start_unit, end_unit)
    elif start_port:
        text = start_unit + " input" + ("" if end_unit == start_unit else " to " + end_unit)
    elif end_port:
        text = end_unit + " output" + ("" if end_unit == start_unit else " from " + start_unit)
    elif end_stage and start_stage and start_stage[0] == (end_stage[0] - 2) % 9 + 1:
        text = "recurrence stage %d (%s)" % end_stage
    elif end_stage:
        text = "into stage %d (%s) from %s" % (end_stage + (start_unit,))
    elif start_unit == end_unit:
        text = end_unit
    else:
        text = "%s to %s" % (start_unit, end_unit)
    start_clock = clock_of(path["start_kind"])
    end_clock = clock_of(path["end_kind"])
    if start_clock and end_clock and start_clock != end_clock:
        text += ", crossing %s to %s" % (start_clock, end_clock)
    return text


def table(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run folder, such as build/signoff/release")
    parser.add_argument("--paths", type=int, default=1, help="paths a path group, worst first")
    arguments = parser.parse_args()

    results = []
    errors = []
    for check, corner, name, path_type in REPORTS:
        try:
            paths = parse_report(os.path.join(arguments.run, name), path_type)
            rows = []
            for group in sorted({entry["group"] for entry in paths},
                                key=lambda group: min(e["slack_ps"] for e in paths if e["group"] == group)):
                ranked = sorted((entry for entry in paths if entry["group"] == group), key=lambda e: e["slack_ps"])
                for entry in ranked[:arguments.paths]:
                    start = entry["start"] + (" (in)" if "input port" in (entry["start_kind"] or "") else "")
                    rows.append((group, "%+.1f" % entry["slack_ps"], start, entry["end_pin"], belongs_to(entry)))
            results.append((check, corner, name, rows))
        except ReportError as error:
            errors.append(str(error))

    if errors:
        for error in errors:
            print("FAIL " + error)
        sys.exit(1)

    print("run %s, functional mode, slack in ps" % arguments.run)
    for check, corner, name, rows in results:
        print()
        print("%s at %s (%s)" % (check, corner, name))
        for line in table([("group", "slack", "start", "end", "belongs to")] + rows):
            print("  " + line)


if __name__ == "__main__":
    main()
