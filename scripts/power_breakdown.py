#!/usr/bin/env python3
"""Standard-cell power of the layout by unit and by group, from the breakdown's per-cell tables."""

import argparse
import fnmatch
import re
import sys

WINDOWS = ["full_load", "idle"]
WINDOW_NAMES = {"full_load": "full load", "idle": "idle"}
TOLERANCE = 0.001

# units by instance name
UNIT_NAMES = [
    (re.compile(r"g_lane\[(\d+)\]\."), "lane {0}"),
    (re.compile(r"u_update\."), "update unit"),
    (re.compile(r"u_sequencer\."), "sequencer"),
    (re.compile(r"u_stager\."), "stager"),
    (re.compile(r"u_ring\."), "ring"),
    (re.compile(r"u_prior_in\."), "priors port"),
    (re.compile(r"u_res_out\."), "results port"),
    (re.compile(r"u_output\."), "output unit"),
    (re.compile(r"u_reset_\w+\.|port_rst_"), "reset and synchronizers"),
]
PORT_UNITS = [
    (re.compile(r"(ring_)?rst_n$"), "reset and synchronizers"),
    (re.compile(r"gram_"), "stager"),
    (re.compile(r"prior_"), "priors port"),
    (re.compile(r"res_"), "results port"),
    (re.compile(r"ring_"), "ring"),
]
CLOCK_TREE = "clock tree"
HOLD_BUFFERS = "hold buffers"
OTHER = "other"
UNIT_ORDER = ["lane %d" % lane for lane in range(8)] + [
    "update unit", "sequencer", "stager", "ring", "priors port", "results port", "output unit",
    "reset and synchronizers", CLOCK_TREE, HOLD_BUFFERS, OTHER]

HOLD_BUFFER = re.compile(r"hold\d+$")
RESIDUAL_ENTRY = re.compile(r"g_lane\[\d+\]\.u_lane\.residual_file\[")
ESTIMATE_ENTRY = re.compile(r"u_update\.estimate_file\[")
FLAVOURS = [("_L", "LVT"), ("_SL", "SLVT"), ("_R", "RVT")]


def fail(message):
    sys.exit("power breakdown: " + message)


def read_lines(path, what):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail("cannot read %s %s: %s" % (what, path, error))


def plain(name):
    return name.replace("\\", "")


# inputs

def read_cells(path):
    lines = read_lines(path, "cell table")
    header = "instance master kind internal_w switching_w leakage_w clock_pin_internal_w".split()
    if not lines or lines[0].split("\t") != header:
        fail("%s does not start with the header %s" % (path, " ".join(header)))
    cells = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 7:
            fail("%s line %d has %d fields, not 7" % (path, number, len(fields)))
        name, master, kind = plain(fields[0]), fields[1], fields[2]
        if kind not in ("cell", "register", "macro"):
            fail("%s line %d: unknown kind %s" % (path, number, kind))
        try:
            power = [float(value) for value in fields[3:6]]
            clock = float(fields[6]) if fields[6] else None
        except ValueError:
            fail("%s line %d: a power is not a number" % (path, number))
        if (kind == "register") != (clock is not None):
            fail("%s line %d: %s has %s clock pin power" % (path, number, name, "no" if kind == "register" else "a"))
        cells[name] = {"master": master, "kind": kind, "internal": power[0], "switching": power[1],
                       "leakage": power[2], "clock": clock}
    if not cells:
        fail("%s lists no cell" % path)
    return cells


def read_design(path):
    groups = {}
    lines = read_lines(path, "design power")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            groups[fields[0]] = [float(value) for value in fields[1:5]]
        except (ValueError, IndexError):
            fail("%s line %d cannot be read" % (path, number))
    for group in ("total", "sequential", "combinational", "clock", "macro"):
        if group not in groups:
            fail("%s has no %s row" % (path, group))
    return groups


def read_connections(path):
    nets = {}
    for number, line in enumerate(read_lines(path, "connection table"), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            fail("%s line %d has %d fields, not 3" % (path, number, len(fields)))
        nets[plain(fields[0])] = ([plain(pin) for pin in fields[1].split()], [plain(pin) for pin in fields[2].split()])
    if not nets:
        fail("%s lists no net" % path)
    return nets


def read_clocks(path):
    sources = {}
    for number, line in enumerate(read_lines(path, "clock table"), 1):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[2]:
            fail("%s line %d names no clock source" % (path, number))
        for port in fields[2].split():
            sources[plain(port)] = fields[0]
    if not sources:
        fail("%s lists no clock" % path)
    return sources


def read_clock_pins(path):
    pins = {}
    for number, line in enumerate(read_lines(path, "register clock pin table"), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            fail("%s line %d cannot be read" % (path, number))
        pins[fields[0]] = fields[1]
    return pins


def read_unannotated_drivers(path):
    """Return the drivers that the parasitic annotation lists without parasitics."""
    drivers = []
    section = None
    counts = {}
    for line in read_lines(path, "parasitic annotation"):
        match = re.match(r"Found (\d+) (partially )?unannotated drivers\.", line)
        if match:
            section = "partial" if match.group(2) else "unannotated"
            counts[section] = int(match.group(1))
        elif section == "unannotated" and re.match(r" \S", line):
            drivers.append(plain(line.strip()))
    if set(counts) != {"partial", "unannotated"}:
        fail("%s does not give both counts of unannotated drivers" % path)
    if counts["partial"]:
        fail("%s lists %d drivers with parasitics for only some loads" % (path, counts["partial"]))
    if len(drivers) != counts["unannotated"]:
        fail("%s counts %d unannotated drivers but lists %d" % (path, counts["unannotated"], len(drivers)))
    return drivers


def read_components(path):
    names = set()
    inside = False
    for line in read_lines(path, "layout"):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
        elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
            break
        elif inside and words[0] == "-":
            names.add(plain(words[1]))
    if not names:
        fail("%s has no COMPONENTS section" % path)
    return names


# netlist

class Netlist:
    def __init__(self, cells, nets, clock_sources, clock_pins):
        self.cells = cells
        self.nets = nets
        self.clock_sources = clock_sources
        self.clock_pins = clock_pins
        self.drives = {}
        self.outputs = {}
        self.inputs = {}
        for net, (drivers, loads) in nets.items():
            if len(drivers) > 1:
                fail("net %s has %d drivers" % (net, len(drivers)))
            for pin in drivers:
                self.drives[pin] = net
                instance, _ = self.split(pin)
                if instance is not None:
                    self.outputs.setdefault(instance, []).append((pin, net))
            for pin in loads:
                instance, _ = self.split(pin)
                if instance is not None:
                    self.inputs.setdefault(instance, []).append((pin, net))

    @staticmethod
    def split(pin):
        if pin.startswith("port:"):
            return None, pin[5:]
        instance, _, name = pin.rpartition("/")
        return instance, name

    def driver(self, net):
        drivers = self.nets[net][0]
        return drivers[0] if drivers else None

    def loads(self, net):
        return self.nets[net][1]


def name_unit(name):
    for pattern, unit in UNIT_NAMES:
        match = pattern.match(name)
        if match:
            return unit.format(*match.groups())
    return None


def port_unit(name):
    for pattern, unit in PORT_UNITS:
        if pattern.match(name):
            return unit
    return None


def is_buffer(master):
    return master.startswith(("BUF", "INV", "HB"))


def trace_clocks(netlist, root_gates):
    """Follow each clock from its port through buffers, inverters and gates to the register clock pins."""
    cells = netlist.cells
    tree = {}
    sinks = {}
    strays = []
    leaf_nets = {}
    queue = []
    for port, clock in netlist.clock_sources.items():
        net = netlist.drives.get("port:" + port)
        if net is None:
            fail("the clock port %s drives no net" % port)
        branch = "ungated" if clock == "clk" else clock
        queue.append((net, clock, branch, False))
    seen = set()
    while queue:
        net, clock, branch, fine_gate = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for pin in netlist.loads(net):
            instance, pin_name = netlist.split(pin)
            if instance is None:
                strays.append(pin)
                continue
            cell = cells.get(instance)
            if cell is None:
                strays.append(pin)
                continue
            master = cell["master"]
            if cell["kind"] == "register" and netlist.clock_pins.get(master) == pin_name:
                sinks[instance] = {"clock": clock, "branch": branch, "fine_gate": fine_gate, "net": net}
                leaf_nets.setdefault(net, []).append(instance)
            elif cell["kind"] == "macro":
                leaf_nets.setdefault(net, []).append(instance)
            elif is_buffer(master) and pin_name == "A":
                tree[instance] = {"branch": branch, "kind": "buffers and inverters"}
                for _pin, output_net in netlist.outputs.get(instance, []):
                    queue.append((output_net, clock, branch, fine_gate))
            elif master.startswith("ICG") and pin_name == "CLK":
                root = any(fnmatch.fnmatchcase(instance, pattern) for pattern in root_gates)
                gate_branch = instance.split(".")[0] if root and branch == "ungated" else branch
                tree[instance] = {"branch": gate_branch, "kind": "root gates" if root else "fine-grained gates"}
                for _pin, output_net in netlist.outputs.get(instance, []):
                    queue.append((output_net, clock, gate_branch, fine_gate or not root))
            else:
                strays.append(pin)
    return tree, sinks, leaf_nets, strays


def logic_units(netlist, tree, sinks):
    """Give every cell outside the clock tree the unit of the registers that its logic cone serves."""
    cells = netlist.cells
    named = {}
    for name, cell in cells.items():
        if cell["kind"] == "macro" or name in tree:
            continue
        unit = name_unit(name)
        if unit is None and cell["kind"] == "register":
            unit = OTHER
        if unit is not None:
            named[name] = unit

    # A clock gate's enable serves the registers behind it.
    gated = {}
    for register, sink in sinks.items():
        gate = netlist.driver(sink["net"])
        while gate is not None:
            instance, _ = netlist.split(gate)
            if instance is None or instance not in tree:
                break
            if tree[instance]["kind"] != "buffers and inverters":
                gated.setdefault(instance, set()).add(named.get(register, OTHER))
            inputs = [net for pin, net in netlist.inputs.get(instance, [])
                      if netlist.split(pin)[1] in ("A", "CLK")]
            gate = netlist.driver(inputs[0]) if inputs else None

    sys.setrecursionlimit(max(10000, 4 * len(cells)))
    fanout_memo = {}
    fanin_memo = {}

    def is_logic(instance):
        return instance in cells and cells[instance]["kind"] == "cell" and instance not in tree

    def fanout(instance):
        if instance in fanout_memo:
            return fanout_memo[instance] or set()
        fanout_memo[instance] = None
        units = set()
        for _pin, net in netlist.outputs.get(instance, []):
            for load in netlist.loads(net):
                load_instance, _ = netlist.split(load)
                if load_instance is None:
                    unit = port_unit(load[5:])
                    if unit:
                        units.add(unit)
                elif load_instance in tree:
                    served = gated.get(load_instance, set())
                    if len(served) == 1:
                        units |= served
                elif load_instance in named:
                    units.add(named[load_instance])
                elif is_logic(load_instance):
                    units |= fanout(load_instance)
        fanout_memo[instance] = units
        return units

    def fanin(instance):
        if instance in fanin_memo:
            return fanin_memo[instance] or set()
        fanin_memo[instance] = None
        units = set()
        for _pin, net in netlist.inputs.get(instance, []):
            driver = netlist.driver(net)
            if driver is None:
                continue
            driver_instance, _ = netlist.split(driver)
            if driver_instance is None:
                unit = port_unit(driver[5:])
                if unit:
                    units.add(unit)
            elif driver_instance in named:
                units.add(named[driver_instance])
            elif is_logic(driver_instance):
                units |= fanin(driver_instance)
        fanin_memo[instance] = units
        return units

    units = {}
    ways = {"name": 0, "loads": 0, "drivers": 0, "none": 0}
    for name, cell in cells.items():
        if cell["kind"] == "macro":
            continue
        if name in tree:
            units[name] = CLOCK_TREE
            continue
        if HOLD_BUFFER.match(name):
            units[name] = HOLD_BUFFERS
            continue
        if name in named:
            units[name] = named[name]
            ways["name"] += 1
            continue
        served = fanout(name)
        if len(served) == 1:
            units[name] = next(iter(served))
            ways["loads"] += 1
            continue
        feeding = fanin(name)
        if len(feeding) == 1:
            units[name] = next(iter(feeding))
            ways["drivers"] += 1
            continue
        units[name] = OTHER
        ways["none"] += 1
    return units, ways


# tables

def milliwatts(value):
    return "%.3f" % (value * 1e3)


def format_table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = [title, ""]
    for row in [header] + rows:
        cells = []
        for index, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[index]) if index == 0 else text.rjust(widths[index]))
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines) + "\n"


def check_sum(what, value, reference):
    if reference <= 0 or abs(value - reference) > TOLERANCE * reference:
        fail("%s add up to %.6e W, the report's standard-cell total is %.6e W" % (what, value, reference))


def stage_of(name, stages, last_stage):
    for stage, names in stages:
        if name in names:
            return stage
    return last_stage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the breakdown's per-cell tables")
    parser.add_argument("--out", help="folder for the tables by unit and group, the input folder if not given")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="an earlier layout, in flow order; a cell counts as added by the first that holds it")
    parser.add_argument("--last-stage", default="hold_eco", help="stage that added cells found in no earlier layout")
    parser.add_argument("--root-gates", default="u_gate_*", help="instance patterns of the root clock gates")
    args = parser.parse_args()

    directory = args.dir
    netlist_cells = read_cells("%s/full_load_instances.tsv" % directory)
    windows = {}
    for window in WINDOWS:
        cells = netlist_cells if window == "full_load" else read_cells("%s/%s_instances.tsv" % (directory, window))
        if set(cells) != set(netlist_cells):
            fail("the %s table lists other cells than the full-load table" % window)
        windows[window] = {"cells": cells, "design": read_design("%s/%s_design.tsv" % (directory, window))}

    nets = read_connections("%s/connections.tsv" % directory)
    netlist = Netlist(netlist_cells, nets, read_clocks("%s/clocks.tsv" % directory),
                      read_clock_pins("%s/register_clock_pins.tsv" % directory))

    # Only a driver without loads may lack parasitics.
    for driver in read_unannotated_drivers("%s/parasitics.txt" % directory):
        pin = driver if "/" in driver else "port:" + driver
        net = netlist.drives.get(pin)
        if net is None:
            fail("the unannotated driver %s is on no net of the layout" % driver)
        if netlist.loads(net):
            fail("the driver %s of net %s has %d loads and no parasitics" % (driver, net, len(netlist.loads(net))))

    tree, sinks, leaf_nets, strays = trace_clocks(netlist, args.root_gates.split())
    registers = [name for name, cell in netlist_cells.items() if cell["kind"] == "register"]
    unclocked = [name for name in registers if name not in sinks]
    if unclocked:
        fail("%d registers are reached from no clock port, e.g. %s" % (len(unclocked), " ".join(unclocked[:3])))
    units, ways = logic_units(netlist, tree, sinks)

    stages = [(text.split("=", 1)[0], read_components(text.split("=", 1)[1])) for text in args.stage
              if "=" in text]
    if len(stages) != len(args.stage):
        fail("a --stage is not given as NAME=DEF")

    # register classes by the duty of their clock
    def register_class(name):
        sink = sinks[name]
        if RESIDUAL_ENTRY.match(name):
            return "residual-file entries (written 1 cycle in 9)"
        if ESTIMATE_ENTRY.match(name):
            return "estimate-file entries (written 1 cycle in 72)"
        if sink["clock"] != "clk":
            return "%s registers" % sink["clock"]
        if sink["branch"] != "ungated":
            return "other registers behind the root gates"
        if sink["fine_gate"]:
            return "ungated clock, behind fine-grained gates"
        return "ungated clock, no gate"

    classes = {name: register_class(name) for name in registers}
    class_order = ["residual-file entries (written 1 cycle in 9)", "estimate-file entries (written 1 cycle in 72)",
                   "other registers behind the root gates", "ungated clock, behind fine-grained gates",
                   "ungated clock, no gate"] + sorted({value for value in classes.values() if value.endswith(" registers")})
    entry_branches = {}
    for name in registers:
        if classes[name].startswith(("residual", "estimate")):
            entry_branches.setdefault((classes[name], sinks[name]["branch"], sinks[name]["fine_gate"]), []).append(name)

    # cell groups
    def cell_group(name, cell):
        if cell["kind"] == "register":
            return "register"
        if name in tree:
            return "tree"
        if HOLD_BUFFER.match(name):
            return "hold"
        return "logic"

    groups = {name: cell_group(name, cell) for name, cell in netlist_cells.items() if cell["kind"] != "macro"}
    added = {name: stage_of(name, stages, args.last_stage) for name in groups} if stages else {}
    first_stage = stages[0][0] if stages else None

    def flavour(master):
        for suffix, name in FLAVOURS:
            if master.endswith(suffix):
                return name
        fail("the cell master %s has no Vt flavour suffix" % master)

    branches = sorted({entry["branch"] for entry in tree.values()},
                      key=lambda branch: (branch == "ungated", not branch.startswith("u_gate"), branch))
    tree_kinds = ["root gates", "fine-grained gates", "buffers and inverters"]

    report = []
    for window in WINDOWS:
        cells = windows[window]["cells"]
        design = windows[window]["design"]
        reference = design["total"][3] - design["macro"][3]
        standard = {name: cell for name, cell in cells.items() if cell["kind"] != "macro"}
        check_sum("the %s cells" % WINDOW_NAMES[window],
                  sum(cell["internal"] + cell["switching"] + cell["leakage"] for cell in standard.values()), reference)

        # by unit
        by_unit = {unit: [0, 0.0, 0.0, 0.0] for unit in UNIT_ORDER}
        for name, cell in standard.items():
            row = by_unit[units[name]]
            row[0] += 1
            row[1] += cell["internal"]
            row[2] += cell["switching"]
            row[3] += cell["leakage"]
        total_unit = sum(row[1] + row[2] + row[3] for row in by_unit.values())
        check_sum("the units of the %s window" % WINDOW_NAMES[window], total_unit, reference)
        rows = []
        for unit in UNIT_ORDER:
            count, internal, switching, leakage = by_unit[unit]
            total = internal + switching + leakage
            rows.append([unit, count, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                         milliwatts(total), "%.1f" % (100.0 * total / total_unit)])
        rows.append(["all standard cells", sum(row[0] for row in by_unit.values()),
                     milliwatts(sum(row[1] for row in by_unit.values())),
                     milliwatts(sum(row[2] for row in by_unit.values())),
                     milliwatts(sum(row[3] for row in by_unit.values())), milliwatts(total_unit), "100.0"])
        report.append(format_table("%s: standard-cell power by unit (mW)" % WINDOW_NAMES[window],
                                   ["unit", "cells", "internal", "switching", "leakage", "total", "%"], rows))

        # by group: dynamic power of registers, tree, logic and hold buffers, then all leakage
        group_rows = []
        group_total = 0.0

        def add(label, count, value, extra=""):
            nonlocal group_total
            group_total += value
            group_rows.append([label, count, milliwatts(value), "%.1f" % (100.0 * value / reference), extra])

        clock_by_class = {label: [0, 0.0] for label in class_order}
        data_power = 0.0
        for name in registers:
            cell = standard[name]
            entry = clock_by_class[classes[name]]
            entry[0] += 1
            entry[1] += cell["clock"]
            data_power += cell["internal"] - cell["clock"] + cell["switching"]
        for label in class_order:
            count, value = clock_by_class[label]
            add("(a) clock pins: " + label, count, value, "%.3f uW each" % (1e6 * value / count) if count else "")
        add("(a) registers: data pins and outputs", len(registers), data_power)

        leaf_switching = {}
        for net, loads in leaf_nets.items():
            driver = netlist.driver(net)
            instance, _ = netlist.split(driver) if driver else (None, None)
            if instance in tree:
                leaf_switching[instance] = leaf_switching.get(instance, 0.0) + standard[instance]["switching"]
        for branch in branches:
            for kind in tree_kinds:
                members = [name for name, entry in tree.items() if entry["branch"] == branch and entry["kind"] == kind]
                if not members:
                    continue
                internal = sum(standard[name]["internal"] for name in members)
                switching = sum(standard[name]["switching"] for name in members)
                leaf = sum(leaf_switching.get(name, 0.0) for name in members)
                add("(b) tree %s: %s" % (branch, kind), len(members), internal + switching,
                    "internal %s, switching %s, leaf nets %s" % (milliwatts(internal), milliwatts(switching),
                                                                 milliwatts(leaf)))

        logic = [name for name, group in groups.items() if group == "logic"]
        if stages:
            for stage in [first_stage] + [stage for stage, _ in stages[1:]] + [args.last_stage]:
                members = [name for name in logic if added[name] == stage]
                label = "synthesized logic" if stage == first_stage else "added at %s" % stage
                if members or stage == first_stage:
                    add("(c) logic: " + label, len(members),
                        sum(standard[name]["internal"] + standard[name]["switching"] for name in members))
        else:
            add("(c) logic", len(logic), sum(standard[name]["internal"] + standard[name]["switching"] for name in logic))

        holds = [name for name, group in groups.items() if group == "hold"]
        if stages:
            for stage in [stage for stage, _ in stages[1:]] + [args.last_stage]:
                members = [name for name in holds if added[name] == stage]
                if members:
                    add("(d) hold buffers added at %s" % stage, len(members),
                        sum(standard[name]["internal"] + standard[name]["switching"] for name in members))
            early = [name for name in holds if added[name] == first_stage]
            if early:
                fail("%d hold buffers are in the first layout %s" % (len(early), first_stage))
        else:
            add("(d) hold buffers", len(holds),
                sum(standard[name]["internal"] + standard[name]["switching"] for name in holds))

        leakage = {}
        for name, cell in standard.items():
            key = flavour(cell["master"])
            entry = leakage.setdefault(key, [0, 0.0])
            entry[0] += 1
            entry[1] += cell["leakage"]
        for _suffix, key in FLAVOURS:
            count, value = leakage.get(key, [0, 0.0])
            add("(e) leakage %s" % key, count, value, "%.3f nW each" % (1e9 * value / count) if count else "")

        check_sum("the groups of the %s window" % WINDOW_NAMES[window], group_total, reference)
        group_rows.append(["all standard cells", len(standard), milliwatts(group_total), "100.0", ""])
        report.append(format_table("%s: standard-cell power by group (mW)" % WINDOW_NAMES[window],
                                   ["group", "cells", "power", "%", "note"], group_rows))

        # entry flip-flops, with the leaf nets' share by the number of loads
        entry_rows = []
        for label in class_order[:2]:
            members = [name for name in registers if classes[name] == label]
            clock = sum(standard[name]["clock"] for name in members)
            share_switching = 0.0
            share_internal = 0.0
            for name in members:
                net = sinks[name]["net"]
                driver = netlist.driver(net)
                instance, _ = netlist.split(driver) if driver else (None, None)
                if instance in tree:
                    loads = len(netlist.loads(net))
                    share_switching += standard[instance]["switching"] / loads
                    share_internal += standard[instance]["internal"] / loads
            entry_rows.append([label, len(members), milliwatts(clock), milliwatts(share_switching),
                               milliwatts(share_internal), milliwatts(clock + share_switching + share_internal)])
        report.append(format_table(
            "%s: entry flip-flops, clock pins and their share of the leaf nets and leaf drivers (mW)" % WINDOW_NAMES[window],
            ["entries", "flip-flops", "clock pins", "leaf-net switching", "leaf-driver internal", "sum"], entry_rows))

        report.append(format_table(
            "%s: the report's groups (mW)" % WINDOW_NAMES[window], ["group", "internal", "switching", "leakage", "total"],
            [[group] + [milliwatts(value) for value in design[group]] for group in
             ("sequential", "combinational", "clock", "macro", "total")]
            + [["standard cells", milliwatts(design["total"][0] - design["macro"][0]),
                milliwatts(design["total"][1] - design["macro"][1]),
                milliwatts(design["total"][2] - design["macro"][2]), milliwatts(reference)]]))

    # how the cells were placed in units, and the clock branches of the entries
    notes = ["cells outside the clock tree and the hold buffers, by how their unit was found: "
             "%d by name, %d by the registers they drive, %d by the registers that drive them, %d in neither"
             % (ways["name"], ways["loads"], ways["drivers"], ways["none"])]
    for (label, branch, fine_gate), members in sorted(entry_branches.items()):
        notes.append("%s: %d on the %s branch%s" % (label, len(members), branch, ", behind a fine-grained gate" if fine_gate else ""))
    if strays:
        notes.append("clock loads that are no register, macro, buffer or gate clock pin: %d, e.g. %s"
                     % (len(strays), " ".join(strays[:5])))
    report.append("\n".join(notes) + "\n")

    out_dir = args.out or directory
    with open("%s/breakdown.txt" % out_dir, "w") as out:
        out.write("\n".join(report))
    with open("%s/units.tsv" % out_dir, "w") as out:
        out.write("instance\tmaster\tunit\tgroup\tadded\n")
        for name in sorted(groups):
            out.write("%s\t%s\t%s\t%s\t%s\n" % (name, netlist_cells[name]["master"], units[name], groups[name],
                                              added.get(name, "")))
    sys.stdout.write("\n".join(report))


if __name__ == "__main__":
    main()
