#!/usr/bin/env python3
"""Starting utilization and aspect of the floorplan, and final utilization of the routed layout."""

import argparse
import os
import re
import sys

# The outline of release 2.0 is set from the die goal, and the starting utilization that the
# synthesized netlist gives in it is recorded (59.6%). The plan reckoned about 65% to 66%, so a
# netlist that fills more than 66% no longer fits the plan's outline. An outline sized from the
# netlist (core_width 0) must land in the band.
START_UTILIZATION_PCT = (55.0, 66.0)
ASPECT = (1.1, 1.3)
# The project's own routability bar for the routed layout, not the specification's.
FINAL_UTILIZATION_MAX_PCT = 70.0
DEFAULT_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                "fakeregfile_128x64.lef", "fakeregfile_64x64.lef")
# Taps, fillers and decaps (CORE SPACER) and end caps carry no logic.
PHYSICAL_ONLY = {"CORE WELLTAP": "taps", "CORE SPACER": "fillers and decaps", "ENDCAP": "end caps"}

failures = []


class Unreadable(Exception):
    pass


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable("cannot read %s: %s" % (path, error))
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"^\s*CLASS ([A-Z]+(?: [A-Z]+)?)", body, re.M)
            if not size or not kind:
                raise Unreadable("%s: macro %s has no size or class" % (path, name))
            masters[name] = (kind.group(1), float(size.group(1)) * float(size.group(2)))
    return masters, sites


def read_def(path, sites):
    # Only the outline, the rows and the components are read, which come before the nets.
    design = {"rows": [], "components": []}
    announced = None
    try:
        with open(path) as lines:
            section = None
            statement = ""
            for line in lines:
                if section == "components":
                    if line.startswith("END COMPONENTS"):
                        section = "done"
                        break
                    statement += line
                    if ";" not in line:
                        continue
                    component = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
                    if not component:
                        raise Unreadable("%s: cannot read the component %r" % (path, statement.strip()[:80]))
                    design["components"].append(component.group(2))
                    statement = ""
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    design["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("ROW "):
                    row = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?", line)
                    if not row or row.group(1) not in sites:
                        raise Unreadable("%s: cannot read the row %r" % (path, line.strip()[:80]))
                    design["rows"].append((row.group(1),) + tuple(int(value or 0) for value in row.groups()[1:]))
                elif line.startswith("COMPONENTS "):
                    announced = int(line.split()[1])
                    section = "components"
    except (OSError, UnicodeDecodeError, ValueError) as error:
        raise Unreadable("cannot read %s: %s" % (path, error))
    if "dbu" not in design or not design["rows"] or announced is None or section != "done":
        raise Unreadable("%s has no units, rows or complete COMPONENTS section" % path)
    if announced != len(design["components"]):
        raise Unreadable("%s announces %d components and lists %d" % (path, announced, len(design["components"])))
    return design


def core_of(design, sites):
    # The core is the box around the rows.
    dbu = design["dbu"]
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        width, height = sites[site]
        boxes.append((x, y, x + max(count_x - 1, 0) * step_x + round(width * dbu),
                      y + max(count_y - 1, 0) * step_y + round(height * dbu)))
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    top = max(box[3] for box in boxes)
    return (right - left) / dbu, (top - bottom) / dbu


def areas(design, masters, path):
    groups = {"cells": [0, 0.0], "macros": [0, 0.0]}
    for name in PHYSICAL_ONLY.values():
        groups[name] = [0, 0.0]
    unknown = set()
    for master in design["components"]:
        if master not in masters:
            unknown.add(master)
            continue
        kind, area = masters[master]
        if kind.startswith("BLOCK"):
            group = "macros"
        elif kind in PHYSICAL_ONLY or kind.split()[0] in PHYSICAL_ONLY:
            group = PHYSICAL_ONLY.get(kind, PHYSICAL_ONLY.get(kind.split()[0]))
        else:
            group = "cells"
        groups[group][0] += 1
        groups[group][1] += area
    if unknown:
        raise Unreadable("%s: no LEF for %s" % (path, ", ".join(sorted(unknown)[:5])))
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, with the synthesized cells")
    parser.add_argument("--final", required=True, help="DEF of the routed layout")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files")
    parser.add_argument("--settings", help="the flow's settings, whose core_width and core_height freeze the outline")
    arguments = parser.parse_args()

    frozen = None
    if arguments.settings:
        try:
            text = open(arguments.settings).read()
        except OSError as error:
            print("FAIL cannot read %s: %s" % (arguments.settings, error))
            print("utilization check: FAIL, a file cannot be read")
            return 1
        sizes = [re.search(r"^set %s ([\d.]+)" % name, text, re.M) for name in ("core_width", "core_height")]
        if not all(sizes):
            print("FAIL %s gives no core_width or core_height" % arguments.settings)
            print("utilization check: FAIL, a file cannot be read")
            return 1
        if float(sizes[0].group(1)) > 0:
            frozen = (float(sizes[0].group(1)), float(sizes[1].group(1)))

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    try:
        masters, sites = read_lefs([os.path.join(platform, name) for name in DEFAULT_LEFS] + arguments.lef)
        floorplan = read_def(arguments.floorplan, sites)
        final = read_def(arguments.final, sites)
        start_groups = areas(floorplan, masters, arguments.floorplan)
        final_groups = areas(final, masters, arguments.final)
    except Unreadable as error:
        print("FAIL %s" % error)
        print("utilization check: FAIL, a file cannot be read")
        return 1

    # starting utilization
    width, height = core_of(floorplan, sites)
    core = width * height
    cells, macros = start_groups["cells"], start_groups["macros"]
    start = 100.0 * (cells[1] + macros[1]) / core
    print("floorplan %s" % arguments.floorplan)
    print("     core %.3f x %.3f um, %.1f um2, aspect %.3f" % (width, height, core, width / height))
    print("     synthesized cells %d, %.1f um2; macros %d, %.1f um2; %d taps left out" % (
        cells[0], cells[1], macros[0], macros[1], start_groups["taps"][0]))
    print("     starting utilization %.2f%% (cells and macros over the core)" % start)
    if cells[0] == 0 or core <= 0:
        fail("floorplan: no cells or no core")
    # A frozen outline must hold the netlist without exceeding the band, and may be filled less.
    if frozen:
        print("     outline frozen at %.3f x %.3f um; the netlist may fill it up to the band's top" % frozen)
        if abs(width - frozen[0]) > 0.001 or abs(height - frozen[1]) > 0.001:
            fail("core %.3f x %.3f um differs from the frozen outline %.3f x %.3f um" % (width, height, frozen[0], frozen[1]))
        if start > START_UTILIZATION_PCT[1]:
            fail("starting utilization %.2f%%, above the plan's at most %.0f%%" % (
                start, START_UTILIZATION_PCT[1]))
    elif not START_UTILIZATION_PCT[0] <= start <= START_UTILIZATION_PCT[1]:
        fail("starting utilization %.2f%%, outside the plan's %.0f%% to %.0f%%" % (
            start, START_UTILIZATION_PCT[0], START_UTILIZATION_PCT[1]))
    if not ASPECT[0] <= width / height <= ASPECT[1]:
        fail("core aspect %.3f, outside the specification's 1.2:1 (%.1f to %.1f)" % (width / height, ASPECT[0], ASPECT[1]))

    # final utilization
    width, height = core_of(final, sites)
    core = width * height
    cells, macros, taps = final_groups["cells"], final_groups["macros"], final_groups["taps"]
    free = core - macros[1]
    with_taps = 100.0 * (cells[1] + taps[1]) / free
    print("final %s" % arguments.final)
    print("     core %.3f x %.3f um, %.1f um2; macros %d, %.1f um2; core less macros %.1f um2" % (
        width, height, core, macros[0], macros[1], free))
    print("     standard cells %d, %.1f um2; taps %d, %.1f um2; %d fillers and decaps left out" % (
        cells[0], cells[1], taps[0], taps[1], final_groups["fillers and decaps"][0]))
    print("     final utilization %.2f%% with taps, %.2f%% without (over the core less the macros)" % (
        with_taps, 100.0 * cells[1] / free))
    if cells[0] == 0 or free <= 0:
        fail("final: no cells or no free core")
    if with_taps > FINAL_UTILIZATION_MAX_PCT:
        fail("final utilization %.2f%% with taps, above the project's routability bar of %.0f%%" % (
            with_taps, FINAL_UTILIZATION_MAX_PCT))

    if failures:
        print("utilization check: FAIL, %d %s" % (len(failures), "failure" if len(failures) == 1 else "failures"))
        return 1
    print("utilization check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
