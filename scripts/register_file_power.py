#!/usr/bin/env python3
"""Power of each register file pin by pin, from the tables of flow/register_file_power.tcl."""

import argparse
import json
import math
import os
import re
import sys
import tomllib

WINDOWS = ["full_load", "idle"]
WINDOW_NAMES = {"full_load": "full load", "idle": "idle"}
GROUPS = ["rclk", "wclk", "ren", "wen", "raddr", "waddr", "wdata", "wmask", "rdata"]
CLOCK_GROUPS = ["rclk", "wclk"]

# An instance passes when its pins and leakage come within both bounds of report_power's total.
TOTAL_TOLERANCE = 0.005
TOTAL_TOLERANCE_W = 0.01e-3
# OpenSTA keeps activities as floats, and the activity files count whole toggles.
ACTIVITY_TOLERANCE = 1e-4
ORIGINS = {"saif", "clock"}


class Failure(Exception):
    pass


errors = []


def error(message):
    errors.append(message)


def read_lines(path, what):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as problem:
        raise Failure("cannot read %s %s: %s" % (what, path, problem.strerror))


def read_table(path, what, columns):
    lines = read_lines(path, what)
    if not lines or lines[0].split("\t") != columns:
        raise Failure("%s %s does not start with the columns %s" % (what, path, " ".join(columns)))
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Failure("%s:%d has %d fields, not %d" % (path, number, len(fields), len(columns)))
        rows.append(dict(zip(columns, fields)))
    return rows


# liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(tokens, position):
    """Statements up to the closing brace, as (kind, name, arguments, body) tuples."""
    statements = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return statements, position + 1
        name = token
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1]
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            statements.append(("attribute", name, [value.strip('"')], None))
        elif tokens[position] == "(":
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                body, position = parse_group(tokens, position + 1)
                statements.append(("group", name, arguments, body))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                statements.append(("complex", name, arguments, None))
        else:
            raise Failure("unexpected Liberty token %r after %r" % (tokens[position], name))
    return statements, position


def find(statements, kind, name):
    return [statement for statement in statements if statement[0] == kind and statement[1] == name]


def attribute(statements, name, default=None):
    found = find(statements, "attribute", name)
    return found[0][2][0] if found else default


def unit_scale(text, base):
    match = re.fullmatch(r"(\d+(?:\.\d+)?)\s*([fpnum]?)" + base, text.strip())
    if not match:
        raise Failure("cannot read the Liberty unit %r" % text)
    return float(match.group(1)) * {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}[match.group(2)]


def table_energy(group, path, pin):
    values = []
    for table in group[3]:
        if table[0] == "group" and table[1] in ("rise_power", "fall_power"):
            numbers = [float(value) for entry in find(table[3], "complex", "values")
                       for argument in entry[2] for value in argument.split(",")]
            if not numbers:
                raise Failure("%s: %s of pin %s has no values" % (path, table[1], pin))
            # Only flat tables are read, since an energy that varied with slew would need the pin slew.
            if max(numbers) - min(numbers) > 1e-12:
                raise Failure("%s: %s of pin %s varies with slew" % (path, table[1], pin))
            values.append(numbers[0])
    if len(values) != 2:
        raise Failure("%s: an internal_power group of pin %s lacks rise_power or fall_power" % (path, pin))
    return sum(values) / 2


def normalized(condition):
    return re.sub(r"[\s()]", "", condition)


def pin_energy(body, path, pin):
    """Energy per transition in library units; groups with a condition must cover both of its values."""
    groups = find(body, "group", "internal_power")
    if not groups:
        return 0.0
    energies = [table_energy(group, path, pin) for group in groups]
    conditions = [attribute(group[3], "when") for group in groups]
    if all(condition is None for condition in conditions) and len(groups) == 1:
        return energies[0]
    if len(groups) == 2 and all(conditions):
        first, second = (normalized(condition) for condition in conditions)
        complementary = first == "!" + second or second == "!" + first
        if complementary and abs(energies[0] - energies[1]) < 1e-12:
            return energies[0]
    raise Failure("%s: pin %s has internal_power groups that this script does not combine" % (path, pin))


def read_liberty(path):
    text = "\n".join(read_lines(path, "Liberty"))
    statements, _ = parse_group(liberty_tokens(text), 0)
    libraries = find(statements, "group", "library")
    if len(libraries) != 1:
        raise Failure("%s holds no single library" % path)
    library = libraries[0][3]
    capacitance = find(library, "complex", "capacitive_load_unit")
    if not capacitance:
        raise Failure("%s has no capacitive_load_unit" % path)
    scales = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
    if len(capacitance[0][2]) != 2 or capacitance[0][2][1].lower() not in scales:
        raise Failure("%s has a capacitive_load_unit that this script does not read" % path)
    capacitance_unit = float(capacitance[0][2][0]) * scales[capacitance[0][2][1].lower()]
    voltage_unit = unit_scale(attribute(library, "voltage_unit", ""), "V")
    leakage_unit = unit_scale(attribute(library, "leakage_power_unit", ""), "W")
    voltage = float(attribute(library, "nom_voltage", "nan")) * voltage_unit
    if math.isnan(voltage):
        raise Failure("%s has no nom_voltage" % path)
    # Liberty energies are in capacitance times voltage squared.
    energy_unit = capacitance_unit * voltage_unit * voltage_unit

    widths = {}
    for group in find(library, "group", "type"):
        widths[group[2][0]] = (int(attribute(group[3], "bit_from")), int(attribute(group[3], "bit_to")))
    cells = {}
    for cell in find(library, "group", "cell"):
        body = cell[3]
        if find(body, "group", "leakage_power"):
            raise Failure("%s: cell %s has leakage_power groups, which this script does not weigh" % (path, cell[2][0]))
        pins = {}
        for group in find(body, "group", "pin"):
            pins[group[2][0]] = (attribute(group[3], "direction"), pin_energy(group[3], path, group[2][0]) * energy_unit, False)
        for group in find(body, "group", "bus"):
            bus_type = attribute(group[3], "bus_type")
            if bus_type not in widths:
                raise Failure("%s: bus %s has an unknown bus_type %s" % (path, group[2][0], bus_type))
            entry = (attribute(group[3], "direction"), pin_energy(group[3], path, group[2][0]) * energy_unit, True)
            first, last = widths[bus_type]
            for index in range(min(first, last), max(first, last) + 1):
                pins["%s[%d]" % (group[2][0], index)] = entry
        leakage = float(attribute(body, "cell_leakage_power", "0")) * leakage_unit
        cells[cell[2][0]] = {"pins": pins, "leakage_w": leakage, "voltage": voltage}
    return cells


# reports

def report_instances(path, what):
    lines = read_lines(path, what)
    if not any(line.strip().startswith("Internal") for line in lines[:3]):
        raise Failure("%s %s has no report_power table" % (what, path))
    found = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 5 and re.fullmatch(r"-?\d\.\d+e[-+]\d+", fields[0]):
            found[fields[4]] = [float(value) for value in fields[:4]]
    if not found:
        raise Failure("%s %s lists no instance" % (what, path))
    return found


def unannotated_pins(path):
    lines = read_lines(path, "activity annotation")
    counts = {}
    listed = None
    for line in lines:
        match = re.fullmatch(r"(\w+)\s+(\d+)", line.strip())
        if listed is None and match:
            counts[match.group(1)] = int(match.group(2))
        elif line.strip() == "Unannotated pins:":
            listed = []
        elif listed is not None and line.strip():
            listed.append(line.strip())
    if "saif" not in counts or "unannotated" not in counts or listed is None:
        raise Failure("%s has no activity annotation counts or no list of unannotated pins" % path)
    if len(listed) != counts["unannotated"]:
        raise Failure("%s lists %d unannotated pins against its count of %d" % (path, len(listed), counts["unannotated"]))
    return set(listed)


def group_of(pin):
    name = re.sub(r"\[\d+\]$", "", pin)
    return re.sub(r"_(in|out)$", "", name)


def milliwatts(watts):
    return watts * 1e3


def within(value, expected):
    return abs(value - expected) <= max(ACTIVITY_TOLERANCE * abs(expected), 1e-3)


def window_rows(folder, window, liberty, period, sources):
    """Rows of one window by instance and pin group, with each instance's check against report_power."""
    pins = read_table(os.path.join(folder, window + "_pins.tsv"), "pin table",
                      ["instance", "master", "pin", "direction", "density_per_s", "duty", "origin",
                       "saif_toggles", "saif_duty", "saif_unknown", "saif_s", "load_f"])
    report = report_instances(os.path.join(folder, window + "_instances.txt"), "report_power -instances")
    unannotated = unannotated_pins(os.path.join(folder, window + "_annotation.txt"))
    if not pins:
        raise Failure("the %s pin table lists no pin" % window)

    instances = {}
    for row in pins:
        instance = instances.setdefault(row["instance"], {"master": row["master"], "groups": {}, "pins": set(), "unknown": 0})
        if row["master"] not in liberty:
            raise Failure("no Liberty read for %s of %s" % (row["master"], row["instance"]))
        cell = liberty[row["master"]]
        full_name = "%s/%s" % (row["instance"], row["pin"])
        if row["pin"] not in cell["pins"]:
            error("%s: %s is not a pin of %s in its Liberty" % (window, full_name, row["master"]))
            continue
        direction, energy, bus = cell["pins"][row["pin"]]
        instance["pins"].add(row["pin"])

        if full_name in unannotated or row["saif_toggles"] == "":
            error("%s: %s has no activity annotation in the activity file" % (window, full_name))
            continue
        saif_density = int(row["saif_toggles"]) / float(row["saif_s"])
        if float(row["saif_unknown"]) > 0:
            instance["unknown"] += 1
        density = float(row["density_per_s"])
        origin = row["origin"]
        output_counted = True
        # OpenSTA gives a pin behind buffers alone the clock's own activity, so the file must agree.
        if origin in ORIGINS:
            if not within(density * period, saif_density * period):
                error("%s: OpenSTA takes %.4f toggles a cycle on %s (%s), the activity file %.4f"
                      % (window, density * period, full_name, origin, saif_density * period))
        elif direction == "output" and origin == "unknown":
            # No register or input seeds a macro output, so OpenSTA drops its activity and
            # report_power counts no switching there. The file's activity stands in below.
            density = saif_density
            output_counted = False
        else:
            error("%s: %s has activity of origin %s in OpenSTA, not from the activity file" % (window, full_name, origin))
            continue

        group = instance["groups"].setdefault(group_of(row["pin"]), {
            "pins": 0, "density": 0.0, "internal_w": 0.0, "switching_w": 0.0,
            "uncounted_internal_w": 0.0, "uncounted_switching_w": 0.0, "origins": set()})
        group["pins"] += 1
        group["density"] += density
        group["origins"].add(origin)
        # OpenSTA keeps the internal power of a Liberty bus on the bus and none on its bits, so
        # report_power counts the energy of scalar pins alone.
        if bus:
            group["uncounted_internal_w"] += energy * density
        else:
            group["internal_w"] += energy * density
        if direction == "output":
            switching = 0.5 * float(row["load_f"]) * cell["voltage"] ** 2 * density
            group["switching_w" if output_counted else "uncounted_switching_w"] += switching

    rows = []
    for name in sorted(instances):
        instance = instances[name]
        cell = liberty[instance["master"]]
        missing = sorted(set(cell["pins"]) - instance["pins"])
        if missing:
            error("%s: %s lacks %d pins of %s in the pin table, e.g. %s"
                  % (window, name, len(missing), instance["master"], missing[0]))
        if name not in report:
            error("%s: report_power -instances has no row for %s" % (window, name))
            continue
        internal, switching, leakage, total = report[name]
        groups = instance["groups"]
        pins_internal = sum(group["internal_w"] for group in groups.values())
        pins_switching = sum(group["switching_w"] for group in groups.values())
        pins_total = pins_internal + pins_switching + cell["leakage_w"]
        bound = min(TOTAL_TOLERANCE * abs(total), TOTAL_TOLERANCE_W)
        if abs(pins_total - total) > bound:
            error("%s: the pins of %s add up to %.6f mW against report_power's %.6f mW "
                  "(internal %.6f against %.6f, switching %.6f against %.6f, leakage %.6f against %.6f), "
                  "more than %.4f mW apart"
                  % (window, name, milliwatts(pins_total), milliwatts(total), milliwatts(pins_internal),
                     milliwatts(internal), milliwatts(pins_switching), milliwatts(switching),
                     milliwatts(cell["leakage_w"]), milliwatts(leakage), milliwatts(bound)))
        for group_name in GROUPS:
            if group_name not in groups:
                error("%s: %s has no pins in group %s" % (window, name, group_name))
                continue
            group = groups[group_name]
            rows.append({
                "window": window, "instance": name, "master": instance["master"], "group": group_name,
                "pins": group["pins"], "source": sources.get((name, group_name), ""),
                "toggles_per_cycle": group["density"] * period, "transitions_per_ns": group["density"] * 1e-9,
                "internal_mw": milliwatts(group["internal_w"]), "switching_mw": milliwatts(group["switching_w"]),
                "leakage_mw": 0.0, "total_mw": milliwatts(group["internal_w"] + group["switching_w"]),
                "uncounted_internal_mw": milliwatts(group["uncounted_internal_w"]),
                "uncounted_switching_mw": milliwatts(group["uncounted_switching_w"]),
                "origin": ",".join(sorted(group["origins"]))})
        rows.append({
            "window": window, "instance": name, "master": instance["master"], "group": "leakage", "pins": 0,
            "source": "", "toggles_per_cycle": 0.0, "transitions_per_ns": 0.0, "internal_mw": 0.0,
            "switching_mw": 0.0, "leakage_mw": milliwatts(cell["leakage_w"]), "total_mw": milliwatts(cell["leakage_w"]),
            "uncounted_internal_mw": 0.0, "uncounted_switching_mw": 0.0, "origin": "liberty"})
        rows.append({
            "window": window, "instance": name, "master": instance["master"], "group": "total",
            "pins": len(instance["pins"]), "source": "", "toggles_per_cycle": 0.0, "transitions_per_ns": 0.0,
            "internal_mw": milliwatts(pins_internal), "switching_mw": milliwatts(pins_switching),
            "leakage_mw": milliwatts(cell["leakage_w"]), "total_mw": milliwatts(pins_total),
            "uncounted_internal_mw": milliwatts(sum(group["uncounted_internal_w"] for group in groups.values())),
            "uncounted_switching_mw": milliwatts(sum(group["uncounted_switching_w"] for group in groups.values())),
            "origin": "report_power", "report_mw": milliwatts(total), "unknown_pins": instance["unknown"]})
        rows.append({
            "window": window, "instance": name, "master": instance["master"], "group": "report_power",
            "pins": 0, "source": "", "toggles_per_cycle": 0.0, "transitions_per_ns": 0.0,
            "internal_mw": milliwatts(internal), "switching_mw": milliwatts(switching), "leakage_mw": milliwatts(leakage),
            "total_mw": milliwatts(total), "uncounted_internal_mw": 0.0, "uncounted_switching_mw": 0.0,
            "origin": "report_power -instances"})
    extra = sorted(set(report) - set(instances))
    if extra:
        error("%s: report_power lists instances without pins in the table: %s" % (window, " ".join(extra)))
    return rows


def clock_sources(folder):
    rows = read_table(os.path.join(folder, "clock_sources.tsv"), "clock sources",
                      ["instance", "pin", "net", "source", "master", "buffers", "inversions", "gate_source"])
    sources = {}
    for row in rows:
        if row["source"] == "":
            error("the clock of %s/%s is driven by nothing that could be followed" % (row["instance"], row["pin"]))
            continue
        if int(row["inversions"]) % 2:
            error("the clock of %s/%s passes an odd number of inverters" % (row["instance"], row["pin"]))
        source = row["source"].replace("port:", "")
        if row["gate_source"]:
            source = "%s (%s)" % (re.sub(r"\.u_cell$", "", source), row["gate_source"].replace("port:", ""))
        sources[(row["instance"], row["pin"])] = source
    return sources


def fixed_figures(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as problem:
        raise Failure("cannot read the limits %s: %s" % (path, problem))
    figures = limits.get("power", {}).get("macro_mw")
    if not figures:
        raise Failure("%s has no [power.macro_mw] table" % path)
    return figures


def signoff_figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as problem:
        raise Failure("cannot read the sign-off report %s: %s" % (path, problem))
    figures = report.get("figures", {})
    missing = [name for name in ("macro_power_mw", "power_mw") if name not in figures]
    if missing:
        raise Failure("the sign-off report %s gives no %s" % (path, " or ".join(missing)))
    return figures


def signoff_instances(path, names):
    """Each register file's total in the sign-off run's own instance table, when the run left one."""
    table_path = os.path.join(os.path.dirname(path), "power", "instances.tsv")
    if not os.path.exists(table_path):
        return {}
    rows = read_table(table_path, "sign-off instance table",
                      ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    found = {row["instance"]: float(row["total_w"]) * 1e3 for row in rows if row["instance"] in names}
    missing = sorted(set(names) - set(found))
    if missing:
        raise Failure("the sign-off instance table %s has no row for %s" % (table_path, " ".join(missing)))
    return found


# output

def table(header, rows, aligns):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(cell).rjust(width) if align == "r" else str(cell).ljust(width)
                 for cell, width, align in zip(row, widths, aligns)]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return lines


def short(name):
    return re.sub(r"^u_sram_(\w+)\.u_macro$", r"\1", name)


def by_instance(rows, window):
    found = {}
    for row in rows:
        if row["window"] == window:
            found.setdefault(row["instance"], {})[row["group"]] = row
    return sorted(found.items())


def power_table(rows, window, signoff):
    header = ["file", "rclk from", "rclk /cycle", "rclk /ns", "rclk mW", "wclk from", "wclk /cycle", "wclk /ns", "wclk mW",
              "ren, wen mW", "leakage mW", "total mW", "report_power mW"]
    if signoff:
        header.append("sign-off mW")
    body = []
    sums = [0.0] * 7
    for name, groups in by_instance(rows, window):
        enables = groups["ren"]["total_mw"] + groups["wen"]["total_mw"]
        figures = [groups["rclk"]["total_mw"], groups["wclk"]["total_mw"], enables, groups["leakage"]["total_mw"],
                   groups["total"]["total_mw"], groups["total"]["report_mw"], signoff.get(name, 0.0)]
        line = [short(name)]
        for pin, figure in zip(CLOCK_GROUPS, figures):
            line += [groups[pin]["source"], "%.3f" % groups[pin]["toggles_per_cycle"],
                     "%.3f" % groups[pin]["transitions_per_ns"], "%.3f" % figure]
        line += ["%.4f" % figures[2], "%.3f" % figures[3], "%.3f" % figures[4], "%.3f" % figures[5]]
        body.append(line + (["%.3f" % figures[6]] if signoff else []))
        sums = [total + figure for total, figure in zip(sums, figures)]
    line = ["sum", "", "", "", "%.3f" % sums[0], "", "", "", "%.3f" % sums[1], "%.4f" % sums[2],
            "%.3f" % sums[3], "%.3f" % sums[4], "%.3f" % sums[5]]
    body.append(line + (["%.3f" % sums[6]] if signoff else []))
    return table(header, body, ["l", "l", "r", "r", "r", "l", "r", "r", "r", "r", "r", "r", "r", "r"])


def data_table(rows, window):
    data_groups = ["ren", "wen", "raddr", "waddr", "wdata", "wmask", "rdata"]
    header = ["file"] + ["%s /cycle" % group for group in data_groups] + ["bus pins mW", "rdata switching mW"]
    body = []
    sums = [0.0, 0.0]
    for name, groups in by_instance(rows, window):
        bus = sum(groups[group]["uncounted_internal_mw"] for group in data_groups)
        switching = groups["rdata"]["uncounted_switching_mw"] + groups["rdata"]["switching_mw"]
        body.append([short(name)] + ["%.2f" % groups[group]["toggles_per_cycle"] for group in data_groups]
                    + ["%.3f" % bus, "%.3f" % switching])
        sums = [sums[0] + bus, sums[1] + switching]
    body.append(["sum"] + [""] * len(data_groups) + ["%.3f" % sums[0], "%.3f" % sums[1]])
    return table(header, body, ["l"] + ["r"] * (len(header) - 1))


def write_tsv(path, rows):
    columns = ["window", "instance", "master", "group", "pins", "source", "toggles_per_cycle", "transitions_per_ns",
               "internal_mw", "switching_mw", "leakage_mw", "total_mw", "uncounted_internal_mw",
               "uncounted_switching_mw", "origin"]
    with open(path, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(("%.6f" % row[column]) if isinstance(row[column], float) else str(row[column])
                                   for column in columns) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="tables of flow/register_file_power.tcl")
    parser.add_argument("--period-ns", type=float, required=True, help="period of clk in the grade")
    parser.add_argument("--limits", required=True, help="limits file with the fixed register-file figures")
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off power check")
    parser.add_argument("--grade", default="", help="name of the grade in the titles")
    parser.add_argument("--out", help="folder for register_file_power.tsv and .rst (default: --dir)")
    args = parser.parse_args()
    out = args.out or args.dir
    period = args.period_ns * 1e-9

    rows = []
    try:
        clocks = read_table(os.path.join(args.dir, "clocks.tsv"), "clock table", ["clock", "period_s"])
        periods = {row["clock"]: float(row["period_s"]) for row in clocks}
        if "clk" not in periods:
            raise Failure("the constraints define no clock clk")
        if abs(periods["clk"] - period) > 1e-3 * period:
            raise Failure("clk has a period of %.4f ns in the constraints, not %.4f ns"
                          % (periods["clk"] * 1e9, args.period_ns))

        liberty = {}
        for line in read_lines(os.path.join(args.dir, "libraries.txt"), "library list"):
            master, path = line.split("\t")
            cells = read_liberty(os.path.expandvars(path))
            if master not in cells:
                raise Failure("%s has no cell %s" % (path, master))
            liberty[master] = cells[master]

        sources = clock_sources(args.dir)
        for window in WINDOWS:
            rows += window_rows(args.dir, window, liberty, period, sources)
        fixed = fixed_figures(args.limits)
        signoff = signoff_figures(args.signoff)
        signoff_totals = signoff_instances(args.signoff, {row["instance"] for row in rows})
        masters = [row["master"] for row in rows if row["window"] == "full_load" and row["group"] == "total"]
        missing = sorted(set(masters) - set(fixed))
        if missing:
            raise Failure("%s gives no fixed figure for %s" % (args.limits, " ".join(missing)))
    except Failure as problem:
        error(str(problem))

    if errors:
        for message in errors:
            print("Error: " + message)
        print("FAIL: register-file power, %d error%s" % (len(errors), "" if len(errors) == 1 else "s"))
        return 1

    def total(window, column):
        return sum(row[column] for row in rows if row["window"] == window and row["group"] == "total")

    fixed_mw = sum(float(fixed[master]) for master in masters)
    liberty_mw = total("full_load", "report_mw")
    signoff_mw = float(signoff["macro_power_mw"])
    switching_mw = total("full_load", "uncounted_switching_mw")
    comparison = [
        ["register files by report_power, full load", "%.3f" % liberty_mw],
        ["rdata switching that report_power leaves out", "%.3f" % switching_mw],
        ["fixed figures of the limits (%d files)" % len(masters), "%.3f" % fixed_mw],
        ["sum", "%.3f" % (liberty_mw + switching_mw + fixed_mw)],
        ["sign-off macro_power_mw", "%.3f" % signoff_mw],
        ["difference", "%+.3f" % (round(liberty_mw + switching_mw + fixed_mw - signoff_mw, 3) + 0.0)],
        ["sign-off power_mw", "%.3f" % float(signoff["power_mw"])],
        ["bus-pin energy that report_power leaves out, full load", "%.3f" % total("full_load", "uncounted_internal_mw")],
        ["register files by report_power, idle", "%.3f" % total("idle", "report_mw")],
        ["rdata switching that report_power leaves out, idle", "%.3f" % total("idle", "uncounted_switching_mw")],
        ["bus-pin energy that report_power leaves out, idle", "%.3f" % total("idle", "uncounted_internal_mw")],
    ]

    os.makedirs(out, exist_ok=True)
    write_tsv(os.path.join(out, "register_file_power.tsv"), rows)
    grade = " at %s" % args.grade if args.grade else ""
    lines = []
    for window in WINDOWS:
        title = "Register files%s, %s" % (grade, WINDOW_NAMES[window])
        lines += [title, "-" * len(title), ""]
        lines += power_table(rows, window, signoff_totals if window == "full_load" else {}) + [""]
        lines += data_table(rows, window) + [""]
    title = "Against sign-off%s" % grade
    lines += [title, "-" * len(title), ""]
    lines += table(["figure", "mW"], comparison, ["l", "r"])
    with open(os.path.join(out, "register_file_power.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    unknown = sum(row["unknown_pins"] for row in rows if row["group"] == "total")
    if unknown:
        print("note: %d register-file pins hold an unknown value in part of a window, and count no toggles there" % unknown)
    if not signoff_totals:
        print("note: the sign-off run left no power/instances.tsv beside %s, so its files are not compared one by one"
              % args.signoff)
    print("register-file power%s: %d files, every pin annotated, pins within report_power's totals; "
          "full load %.3f mW + rdata switching %.3f mW + fixed %.3f mW = %.3f mW against sign-off's macro_power_mw %.3f mW"
          % (grade, len(masters), liberty_mw, switching_mw, fixed_mw, liberty_mw + switching_mw + fixed_mw, signoff_mw))
    return 0


if __name__ == "__main__":
    sys.exit(main())
