#!/usr/bin/env python3
"""Hold the spare cells of a layout to the plan: groups by tile, tied inputs, open outputs and held places."""

import argparse
import contextlib
import io
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

import spare_sizing

REGISTER_MASTERS = ("SDFH", "DFF", "ASYNC")
FLOP_LOW_PINS = ("CLK", "D", "SE", "SI")
LETTERS = "abcde"
# places of a tile's groups as the spare stage takes them, offsets from the tile's centre in um
GROUP_OFFSETS_UM = ((0, 0), (-6, -6), (6, 6), (-6, 6), (6, -6))
GROUP_ROWS = 3
# a fault that repeats is listed this many times and then counted
LISTED = 10

failures = Counter()


def fail(message, kind=None):
    kind = kind or message
    failures[kind] += 1
    if failures[kind] <= LISTED:
        print("FAIL " + message)


def note(message):
    print("     " + message)


def read_settings(path):
    script = (
        "source {%s}\n"
        "foreach name [lsort [info vars]] {\n"
        "    if {[array exists $name] || $name in {argv argv0 argc env tcl_interactive auto_path}} continue\n"
        "    set value [set $name]\n"
        "    puts \"[string length $value] $name\"\n"
        "    puts $value\n"
        "}\n" % os.path.abspath(path))
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            cwd=os.path.dirname(os.path.dirname(os.path.abspath(path))))
    if result.returncode != 0:
        sys.exit("FAIL cannot read %s: %s" % (path, result.stderr.strip()))
    settings = {}
    text = result.stdout
    position = 0
    while position < len(text):
        end = text.index("\n", position)
        length, name = text[position:end].split(" ", 1)
        settings[name] = text[end + 1:end + 1 + int(length)]
        position = end + 1 + int(length) + 1
    wanted = ("platform", "cell_flavours", "site", "spare_prefix", "spare_tile", "spare_row_cover", "spare_units",
              "spare_unit_registers", "spare_mix", "spare_tie_lo", "spare_tie_hi", "spare_sizing_units",
              "spare_sizing_reach")
    missing = [name for name in wanted if name not in settings]
    if missing:
        sys.exit("FAIL %s sets no %s" % (path, ", ".join(missing)))
    return settings


def spare_kinds(settings):
    words = settings["spare_mix"].split()
    if not words or len(words) % 3:
        sys.exit("FAIL spare_mix is not a list of kind, master and count")
    kinds = {}
    for index in range(0, len(words), 3):
        kind, master, count = words[index:index + 3]
        if int(count) == 1:
            kinds[kind] = master
        else:
            for number in range(int(count)):
                kinds["%s_%d" % (kind, number)] = master
    kinds["tielo"] = settings["spare_tie_lo"]
    kinds["tiehi"] = settings["spare_tie_hi"]
    return kinds


def read_lef(paths, site):
    masters = {}
    site_size = None
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit("FAIL cannot read %s: %s" % (path, error))
        match = re.search(r"^SITE %s\b(.*?)^END %s" % (re.escape(site), re.escape(site)), text, re.S | re.M)
        if match:
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(1))
            site_size = (float(size.group(1)), float(size.group(2)))
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = macro.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}
    if site_size is None:
        sys.exit("FAIL no LEF defines the site %s" % site)
    return masters, site_size


def section(text, name, path):
    header = re.search(r"^%s (\d+) ;" % name, text, re.M)
    if not header:
        sys.exit("FAIL %s has no %s section" % (path, name))
    end = text.find("\nEND %s" % name, header.end())
    if end < 0:
        sys.exit("FAIL %s: the %s section has no end" % (path, name))
    return int(header.group(1)), text[header.end():end]


def read_def(path, nets=True):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit("FAIL cannot read %s: %s" % (path, error))
    design = {"rows": [], "components": {}, "nets": {}}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        sys.exit("FAIL %s has no UNITS" % path)
    design["dbu"] = int(units.group(1))
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, orient, count_x, count_y, step_x, step_y = row.groups()
        if int(count_y) != 1:
            sys.exit("FAIL %s: row at %s %s is not horizontal" % (path, x, y))
        design["rows"].append((int(x), int(y), int(x) + int(count_x) * int(step_x), orient, int(step_x)))

    count, body = section(text, "COMPONENTS", path)
    for item in body.split(";")[:-1]:
        match = re.fullmatch(r"\s*-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            sys.exit("FAIL %s: a component reads %r" % (path, item.strip()[:80]))
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        design["components"][name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None}
    if len(design["components"]) != count:
        sys.exit("FAIL %s: %d components read, the section gives %d" % (path, len(design["components"]), count))
    if not nets:
        return design

    count, body = section(text, "NETS", path)
    statements = re.split(r";\s*\n", body)
    if statements and not statements[-1].strip():
        statements.pop()
    for statement in statements:
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            sys.exit("FAIL %s: a net reads %r" % (path, statement.strip()[:80]))
        name, rest = match.groups()
        rest = re.split(r"\s\+\s", rest + " ", maxsplit=1)[0]
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
        if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", rest).strip():
            sys.exit("FAIL %s: the pins of net %s read %r" % (path, name, rest.strip()[:80]))
        design["nets"][name.replace("\\", "")] = [(instance.replace("\\", ""), pin.replace("\\", ""))
                                                   for instance, pin in pairs]
    if len(design["nets"]) != count:
        sys.exit("FAIL %s: %d nets read, the section gives %d" % (path, len(design["nets"]), count))
    return design


# DEF carries no core area, so the core is taken as the rows' bounding box, which the frozen
# outline fills from edge to edge.
def core_of(rows, row_height):
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + row_height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage, for the rows")
    parser.add_argument("--global", dest="global_place", required=True,
                        help="DEF of global placement, before the spares, for the registers")
    parser.add_argument("--layout", required=True, help="DEF whose spares are checked")
    parser.add_argument("--reference", help="DEF of the spare stage, whose places the spares must keep")
    parser.add_argument("--used", help="an ECO's list of the spares that it wires, a line each: FIELD GROUP GATE INSTANCE MASTER")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    prefix = settings["spare_prefix"]
    kinds = spare_kinds(settings)
    lefs = [os.path.join(settings["platform"], "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour)
            for flavour in settings["cell_flavours"].split()]
    masters, site = read_lef(lefs, settings["site"])
    for kind, master in sorted(kinds.items()):
        if master not in masters:
            sys.exit("FAIL the spare master %s is in no LEF" % master)

    floorplan = read_def(arguments.floorplan, nets=False)
    global_place = read_def(arguments.global_place, nets=False)
    layout = read_def(arguments.layout)
    dbu = layout["dbu"]
    if floorplan["dbu"] != dbu or global_place["dbu"] != dbu:
        sys.exit("FAIL the DEFs differ in their units")
    rows = floorplan["rows"]
    if not rows:
        sys.exit("FAIL %s has no rows" % arguments.floorplan)
    row_height = round(site[1] * dbu)

    # tiles of the core
    core = core_of(rows, row_height)
    tile = round(float(settings["spare_tile"]) * dbu)
    tiles_x = max(1, (core[2] - core[0]) // tile)
    tiles_y = max(1, (core[3] - core[1]) // tile)

    def tile_box(i, j):
        x0 = core[0] + i * tile
        y0 = core[1] + j * tile
        x1 = core[2] if i == tiles_x - 1 else x0 + tile
        y1 = core[3] if j == tiles_y - 1 else y0 + tile
        return x0, y0, x1, y1

    def tile_of(x, y):
        return (min(tiles_x - 1, max(0, (x - core[0]) // tile)), min(tiles_y - 1, max(0, (y - core[1]) // tile)))

    def row_cover(i, j):
        x0, y0, x1, y1 = tile_box(i, j)
        area = 0
        for rx0, ry0, rx1, orient, step in rows:
            width = min(rx1, x1) - max(rx0, x0)
            height = min(ry0 + row_height, y1) - max(ry0, y0)
            if width > 0 and height > 0:
                area += width * height
        return area / ((x1 - x0) * (y1 - y0))

    note("core %.2f x %.2f um, %d x %d tiles of %s um" % (
        (core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu, tiles_x, tiles_y, settings["spare_tile"]))

    # registers of the units in global placement
    units = settings["spare_units"].split()
    sizing_units = settings["spare_sizing_units"].split()
    registers = Counter()
    unit_count = Counter()
    unit_points = defaultdict(list)
    for name, component in global_place["components"].items():
        unit = name.split(".")[0]
        if unit not in units or not component["master"].startswith(REGISTER_MASTERS):
            continue
        if component["x"] is None:
            fail("register %s is not placed in %s" % (name, arguments.global_place), "unplaced register")
            continue
        registers[tile_of(component["x"], component["y"])] += 1
        unit_count[unit] += 1
        unit_points[unit].append((component["x"], component["y"]))
    for unit in units:
        if not unit_count[unit]:
            fail("the unit %s has no registers in %s" % (unit, arguments.global_place))
    note("unit registers in global placement: %s" % ", ".join("%s %d" % (unit, unit_count[unit]) for unit in units))

    # planned groups of each tile
    cover_rule = float(settings["spare_row_cover"])
    register_rule = int(settings["spare_unit_registers"])
    planned = {}
    covered = 0
    busy = 0
    for j in range(tiles_y):
        for i in range(tiles_x):
            cover = row_cover(i, j)
            covered += cover >= cover_rule
            busy += cover > 0 and registers[(i, j)] >= register_rule
            planned[(i, j)] = int(cover >= cover_rule) + int(cover > 0 and registers[(i, j)] >= register_rule)

    # spares of the layout by group
    pattern = re.compile(r"^%s_x(\d+)_y(\d+)_([a-z])_(\w+)$" % re.escape(prefix))
    groups = defaultdict(dict)
    spares = {}
    for name, component in layout["components"].items():
        if not name.startswith(prefix + "_"):
            continue
        match = pattern.match(name)
        if not match or match.group(4) not in kinds:
            fail("%s is named as a spare but is no kind of the group" % name, "unknown spare")
            continue
        i, j, letter, kind = match.groups()
        group = "%s_x%s_y%s_%s" % (prefix, i, j, letter)
        groups[(int(i), int(j), letter)][kind] = name
        spares[name] = (group, kind)
    if not groups:
        print("FAIL %s holds no spare cell" % arguments.layout)
        return 1

    # spares that a change wires
    used = {}
    if arguments.used:
        try:
            lines = open(arguments.used).read().splitlines()
        except OSError as error:
            sys.exit("FAIL cannot read %s: %s" % (arguments.used, error))
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5:
                sys.exit("FAIL %s:%d: cannot read %r" % (arguments.used, number, line))
            if words[3] not in spares:
                fail("%s, listed as used, is no spare of %s" % (words[3], arguments.layout), "used unknown")
                continue
            if words[3] in used:
                fail("%s is listed twice as used" % words[3], "used twice")
            used[words[3]] = words
        if not used:
            sys.exit("FAIL %s lists no spare" % arguments.used)

    # cells and masters of each group
    for key, cells in sorted(groups.items()):
        group = "%s_x%d_y%d_%s" % (prefix, *key)
        missing = sorted(set(kinds) - set(cells))
        if missing:
            fail("group %s lacks %s" % (group, " ".join(missing)), "group lacks")
        for kind, name in sorted(cells.items()):
            master = layout["components"][name]["master"]
            if master != kinds[kind]:
                fail("%s is a %s, the plan's is %s" % (name, master, kinds[kind]), "master")
    complete = sum(1 for cells in groups.values() if len(cells) == len(kinds))
    note("groups %d, %d of them with all %d cells; spare cells %d" % (len(groups), complete, len(kinds), len(spares)))

    # group count of each tile
    found = Counter((i, j) for i, j, letter in groups)
    for i, j in sorted(found):
        if (i, j) not in planned:
            fail("tile x%d y%d holds %d groups but lies outside the core's %d x %d tiles" % (i, j, found[(i, j)], tiles_x, tiles_y))
    letters = defaultdict(str)
    for i, j, letter in sorted(groups):
        letters[(i, j)] += letter
    for (i, j), held in sorted(letters.items()):
        if held != LETTERS[:len(held)]:
            fail("tile x%d y%d has groups %s, not lettered from a" % (i, j, " ".join(held)))

    # sizing case
    sizing = spare_sizing.read_settings(arguments.settings)
    need = spare_sizing.need(sizing)
    required = max(math.ceil(number / sizing["mix"][master]) for master, number in need.items())
    reach = float(settings["spare_sizing_reach"]) * dbu
    centres = []
    for unit in sizing_units:
        points = unit_points.get(unit)
        if not points:
            fail("the sizing unit %s has no registers in %s" % (unit, arguments.global_place))
            continue
        centres.append((sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points)))

    def distance(x, y):
        return min(math.hypot(x - cx, y - cy) for cx, cy in centres) if centres else math.inf

    def group_centre(cells):
        boxes = [box_of(name) for name in cells.values()]
        return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

    def box_of(name):
        component = layout["components"][name]
        master = masters[component["master"]]
        return (component["x"], component["y"], component["x"] + round(master["width"] * dbu),
                component["y"] + round(master["height"] * dbu))

    unplaced = [name for name in spares if layout["components"][name]["x"] is None]
    for name in unplaced:
        fail("%s is not placed" % name, "unplaced spare")

    extra = 0
    for (i, j), number in sorted(planned.items()):
        if found[(i, j)] < number:
            fail("tile x%d y%d holds %d groups, the plan's count is %d" % (i, j, found[(i, j)], number), "tile count")
        for k in range(number, found[(i, j)]):
            x0, y0, x1, y1 = tile_box(i, j)
            offset = GROUP_OFFSETS_UM[k] if k < len(GROUP_OFFSETS_UM) else None
            if offset is None:
                fail("tile x%d y%d holds %d groups, more than the %d places of a tile" % (i, j, found[(i, j)], len(GROUP_OFFSETS_UM)))
                break
            target = ((x0 + x1) // 2 + round(offset[0] * dbu), (y0 + y1) // 2 + round(offset[1] * dbu))
            if distance(*target) > reach:
                fail("tile x%d y%d holds %d groups, the plan's count is %d, and the place of its group %s lies %.1f um "
                     "from the sizing units' registers, beyond %s um" % (
                         i, j, found[(i, j)], number, LETTERS[k], distance(*target) / dbu, settings["spare_sizing_reach"]),
                     "tile count")
            extra += 1
    near = 0
    if not unplaced:
        near = sum(1 for cells in groups.values() if distance(*group_centre(cells)) <= reach)
    if extra and near > required:
        fail("the sizing case has %d added groups, but %d groups lie within reach where it needs only %d" % (
            extra, near, required))
    note("groups planned %d (%d tiles with rows over %s of them, %d with %d or more unit registers), "
         "%d added for the sizing case, %d in the layout" % (
             sum(planned.values()), covered, cover_rule, busy, register_rule,
             extra, len(groups)))

    # connectivity of the spares
    pins_of = defaultdict(dict)
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance in spares:
                pins_of[instance][pin] = net
    inputs = 0
    outputs = 0
    flop_low = Counter()
    flop_open = 0
    tie_names = set("%s_%s" % (group, level) for group, kind in spares.values() for level in ("lo", "hi"))
    wired_inputs = 0
    wired_outputs = 0
    for name, (group, kind) in sorted(spares.items()):
        master = masters[layout["components"][name]["master"]]
        for pin, (direction, use) in sorted(master["pins"].items()):
            if use in ("POWER", "GROUND"):
                continue
            net = pins_of[name].get(pin)
            if name in used:
                # A used spare takes a signal on every input and drives a net with other pins.
                if direction == "INPUT":
                    if net is None:
                        fail("input %s of the used spare %s is on no net" % (pin, name), "used input open")
                    elif net in tie_names:
                        fail("input %s of the used spare %s is still on tie net %s" % (pin, name, net), "used input tied")
                    else:
                        wired_inputs += 1
                elif direction == "OUTPUT":
                    others = [connection for connection in layout["nets"].get(net, []) if connection != (name, pin)]
                    if not others:
                        fail("output %s of the used spare %s drives nothing" % (pin, name), "used output open")
                    else:
                        wired_outputs += 1
                continue
            if direction == "INPUT":
                if net is None:
                    fail("input %s of %s is on no net" % (pin, name), "input open")
                elif net not in (group + "_lo", group + "_hi"):
                    fail("input %s of %s is on %s, not on its group's tie nets" % (pin, name, net), "input wired")
                elif kind == "flop" and net != group + "_lo":
                    fail("input %s of %s is held high, the plan's is low" % (pin, name), "flop high")
                else:
                    inputs += 1
                    if kind == "flop":
                        flop_low[pin] += 1
            elif direction == "OUTPUT" and kind not in ("tielo", "tiehi"):
                others = [connection for connection in layout["nets"].get(net, []) if connection != (name, pin)]
                if others:
                    fail("output %s of %s drives %s, which has %d other pins" % (pin, name, net, len(others)), "output wired")
                else:
                    outputs += 1
                    if kind == "flop":
                        flop_open += 1
            elif direction not in ("INPUT", "OUTPUT"):
                fail("pin %s of %s is %s" % (pin, name, direction), "pin direction")

    # tie nets of each group
    tie_nets = 0
    for key, cells in sorted(groups.items()):
        group = "%s_x%d_y%d_%s" % (prefix, *key)
        for level, kind in (("lo", "tielo"), ("hi", "tiehi")):
            net = group + "_" + level
            if net not in layout["nets"]:
                fail("group %s has no net %s" % (group, net), "tie net missing")
                continue
            drivers = []
            strangers = []
            for instance, pin in layout["nets"][net]:
                if instance == "PIN":
                    strangers.append("port " + pin)
                    continue
                if spares.get(instance, (None,))[0] != group:
                    strangers.append("%s %s" % (instance, pin))
                    continue
                direction = masters[layout["components"][instance]["master"]]["pins"].get(pin, ("UNKNOWN",))[0]
                if direction != "INPUT":
                    drivers.append((instance, pin))
            if strangers:
                fail("net %s holds %s, outside its group" % (net, ", ".join(strangers[:4])), "tie net stranger")
            tie_pin = [pin for pin, (direction, use) in masters[kinds[kind]]["pins"].items() if direction == "OUTPUT"]
            if drivers != [(cells.get(kind), pin) for pin in tie_pin]:
                fail("net %s is driven by %s, not by %s_%s alone" % (
                    net, " ".join("%s %s" % driver for driver in drivers) or "nothing", group, kind), "tie driver")
            elif not strangers:
                tie_nets += 1
    note("inputs %d on their own group's tie nets; tie nets %d driven by their group's tie cell and holding its pins only"
         % (inputs, tie_nets))
    note("outputs %d open" % outputs)
    if arguments.used:
        note("used spares %d as listed in %s: %d inputs on signals, %d outputs driving other pins"
             % (len(used), arguments.used, wired_inputs, wired_outputs))
    flops = sorted(name for name, (group, kind) in spares.items() if kind == "flop")
    note("spare flops %d for %d groups" % (len(flops), len(groups)))
    if len(flops) != len(groups):
        fail("%d spare flops for %d groups" % (len(flops), len(groups)))
    note("clock tree: %d of %d spare flops have CLK tied low%s" % (
        flop_low["CLK"], len(flops), ", so none is a sink" if flop_low["CLK"] == len(flops) else ""))
    chained = min(flop_low["SI"], flop_low["SE"], flop_open) == len(flops)
    note("scan chains: %d and %d of %d spare flops have SI and SE tied low, %d have QN open%s" % (
        flop_low["SI"], flop_low["SE"], len(flops), flop_open, ", so none is in a chain" if chained else ""))
    note("data: %d of %d spare flops have D tied low" % (flop_low["D"], len(flops)))

    # sites
    row_at = defaultdict(list)
    for rx0, ry0, rx1, orient, step in rows:
        row_at[ry0].append((rx0, rx1, orient, step))
    sited = 0
    for key, cells in sorted(groups.items()):
        group = "%s_x%d_y%d_%s" % (prefix, *key)
        names = [name for name in cells.values() if layout["components"][name]["x"] is not None]
        if len(names) != len(cells):
            continue
        good = True
        for name in names:
            component = layout["components"][name]
            if component["status"] != "FIXED":
                fail("%s is %s, so placement may move it" % (name, component["status"]), "status")
                good = False
            box = box_of(name)
            legal = [row for row in row_at.get(box[1], []) if row[0] <= box[0] and box[2] <= row[1]
                     and (box[0] - row[0]) % row[3] == 0]
            if not legal:
                fail("%s at %.3f %.3f is on no site of a row" % (name, box[0] / dbu, box[1] / dbu), "site")
                good = False
            elif component["orient"] != legal[0][2]:
                fail("%s is %s on a row of %s" % (name, component["orient"], legal[0][2]), "orientation")
                good = False
        x0, y0, x1, y1 = tile_box(key[0], key[1])
        boxes = {name: box_of(name) for name in names}
        outside = [name for name, box in boxes.items() if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1]
        if outside:
            fail("group %s has %d cells outside tile x%d y%d, such as %s" % (group, len(outside), key[0], key[1], outside[0]),
                 "outside tile")
            good = False
        heights = sorted(set(box[1] for box in boxes.values()))
        if heights != [heights[0] + index * row_height for index in range(GROUP_ROWS)]:
            fail("group %s stands on rows at %s um, not on %d abutted rows" % (
                group, " ".join("%.3f" % (y / dbu) for y in heights), GROUP_ROWS), "compact")
            good = False
        else:
            starts = set()
            for y in heights:
                line = sorted(box for box in boxes.values() if box[1] == y)
                starts.add(line[0][0])
                if any(line[index + 1][0] != line[index][2] for index in range(len(line) - 1)):
                    fail("group %s: its cells on the row at %.3f um do not abut" % (group, y / dbu), "compact")
                    good = False
            if len(starts) != 1:
                fail("group %s: its rows start at %s um, not at one place" % (
                    group, " ".join("%.3f" % (x / dbu) for x in sorted(starts))), "compact")
                good = False
        sited += good
    note("sites: %d of %d groups FIXED on legal sites in three abutted rows inside their own tiles" % (sited, len(groups)))

    # places against the spare stage
    if arguments.reference:
        reference = read_def(arguments.reference, nets=False)
        held = 0
        referenced = {name: component for name, component in reference["components"].items()
                      if name.startswith(prefix + "_")}
        if not referenced:
            fail("the reference %s holds no spare cell" % arguments.reference)
        for name, component in sorted(referenced.items()):
            now = layout["components"].get(name)
            if now is None:
                fail("%s of the reference is missing" % name, "reference missing")
            elif (now["x"], now["y"], now["orient"]) != (component["x"], component["y"], component["orient"]):
                fail("%s stands at %s %s %s, the reference at %s %s %s" % (
                    name, now["x"], now["y"], now["orient"], component["x"], component["y"], component["orient"]), "moved")
            else:
                held += 1
        for name in sorted(set(spares) - set(referenced)):
            fail("%s is not in the reference" % name, "not in reference")
        note("places: %d of the reference's %d spares at their place and orientation" % (held, len(referenced)))
    else:
        note("places: no reference given, so the spares' places are not compared with the spare stage")

    # sizing case on the layout
    output = io.StringIO()
    try:
        with contextlib.redirect_stdout(output):
            result = spare_sizing.count(sizing, arguments.layout, need)
    except SystemExit as error:
        result = 1
        print(output.getvalue(), end="")
        output = io.StringIO()
        fail(str(error.code).removeprefix("FAIL "))
    for line in output.getvalue().splitlines():
        if line.startswith("FAIL "):
            fail(line[5:])
        else:
            note(line.strip())
    if result and not failures:
        fail("the sizing case's count fails on %s" % arguments.layout)

    for kind, number in sorted(failures.items()):
        if number > LISTED:
            print("FAIL %d more like the above (%s)" % (number - LISTED, kind))
    total = sum(failures.values())
    print("%d failure%s" % (total, "" if total == 1 else "s") if total else
          "spare cells held to the plan: %d groups, %d cells in %s" % (len(groups), len(spares), arguments.layout))
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
