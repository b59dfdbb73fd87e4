#!/usr/bin/env python3
"""Hold the floorplan, the placed design and the flow's settings to the plan's floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

# targets of the plan
DIE_AREA_MAX_UM2 = 16000.0
# The starting utilization is recorded, not a target. The range only catches a wrong netlist or outline.
UTILIZATION_RANGE = (0.55, 0.70)
ASPECT = 1.2
ASPECT_TOLERANCE = 0.05
CHANNEL_MIN_UM = 14.0
ROW_HEIGHT_UM = 0.27
SIGNAL_LAYERS = "M2-M7"
SUPPLY_ONLY_LAYERS = {"M8", "M9"}
PIN_LAYERS = {"M4", "M5"}
PIN_SIDES = {"gram_": "west", "prior_": "north", "res_": "east",
             "clk": "south", "rst_n": "south", "ring_": "south", "scan_": "south"}
MACROS = {
    "gram0": ("u_sram_gram0", {"west", "north"}, {"MY"}),
    "gram1": ("u_sram_gram1", {"west", "south"}, {"MY"}),
    "gram2": ("u_sram_gram2", {"east", "north"}, {"R0"}),
    "gram3": ("u_sram_gram3", {"east", "south"}, {"R0"}),
    "mf": ("u_sram_mf", set(), {"MY"}),
    "prior": ("u_sram_prior", {"north"}, {"R0", "MY"}),
    "res": ("u_sram_res", set(), {"MY"}),
}
ROOT_GATE_DISTANCE_UM = 12.0
CLOCK_CHAINS = 8
RING_CHAINS = 1
# buffers and the delay cells that hold repair uses
NON_INVERTING = ("BUF", "HB")
# inverters, the clock inverters among them, which repair also uses on the scan enable
INVERTING = ("INV", "CKINV")
SCAN_ENABLE_FANOUT_MAX = 128
DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

failures = []


def fail(message):
    failures.append(message)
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
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=os.path.dirname(os.path.abspath(path)))
    if result.returncode != 0:
        sys.exit("cannot read %s: %s" % (path, result.stderr.strip()))
    settings = {}
    text = result.stdout
    position = 0
    while position < len(text):
        end = text.index("\n", position)
        length, name = text[position:end].split(" ", 1)
        value = text[end + 1:end + 1 + int(length)]
        settings[name] = value
        position = end + 1 + int(length) + 1
    return settings


def tcl_list(value):
    return re.findall(r"\{[^{}]*\}|\S+", value)


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            class_match = re.search(r"CLASS (\w+(?: \w+)?)", body)
            masters[name] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": class_match.group(1) if class_match else "", "pins": pins}
    return masters


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "tracks": {}, "special_layers": set()}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x), int(y), int(count_x) * int(step_x), int(count_y)))
    for track in re.finditer(r"^TRACKS (X|Y) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = track.groups()
        design["tracks"].setdefault((layer, axis), []).append((int(start), int(step)))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for item in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        design["components"][name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": DEF_ORIENT.get(place.group(4)) if place else None}
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for item in (pins.group(1).split(";\n") if pins else []):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", item)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
        direction = re.search(r"\+ DIRECTION (\w+)", item)
        use = re.search(r"\+ USE (\w+)", item)
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL"}
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for item in (nets.group(1).split(";\n") if nets else []):
        match = re.search(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
        design["nets"][match.group(1)] = [(instance.replace("\\", ""), pin) for instance, pin in connections]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", special.group(1)))
    return design


def area_of(design, masters, include):
    total = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master and include(component["master"], master):
            total += master["width"] * master["height"]
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of a placed stage with the scan chains stitched")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files")
    arguments = parser.parse_args()

    for path in (arguments.settings, arguments.floorplan, arguments.placed):
        if not os.path.exists(path):
            sys.exit("missing %s" % path)
    settings = read_settings(arguments.settings)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef", "fakeregfile_64x64.lef")] + arguments.lef
    masters = read_lef_masters(lefs)
    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)
    dbu = placed["dbu"]

    # settings
    if abs(float(settings["core_aspect"]) - ASPECT) > 1e-9:
        fail("settings: aspect %s, the plan's is %s" % (settings["core_aspect"], ASPECT))
    if settings["signal_layers"] != SIGNAL_LAYERS:
        fail("settings: signal layers %s, the plan's are %s" % (settings["signal_layers"], SIGNAL_LAYERS))
    clock_low, clock_high = settings["clock_layers"].split("-")
    if int(clock_low[1:]) < 2 or int(clock_high[1:]) > 7:
        fail("settings: clock layers %s reach beyond M2 to M7" % settings["clock_layers"])
    for layer in (settings["pin_layer_horizontal"], settings["pin_layer_vertical"]):
        if layer not in PIN_LAYERS:
            fail("settings: pin layer %s" % layer)
    if int(settings["scan_chains_clk"]) != CLOCK_CHAINS or int(settings["scan_chains_ring"]) != RING_CHAINS:
        fail("settings: %s and %s chains, the plan's are %d and %d" % (
            settings["scan_chains_clk"], settings["scan_chains_ring"], CLOCK_CHAINS, RING_CHAINS))
    for name in ("macro_halo_x", "macro_halo_y"):
        if float(settings[name]) <= 0:
            fail("settings: %s is %s, so macros have no keep-out" % (name, settings[name]))
    if float(settings["stager_channel"]) < CHANNEL_MIN_UM or float(settings["results_channel"]) < CHANNEL_MIN_UM:
        fail("settings: channels %s and %s, under %.0f um" % (
            settings["stager_channel"], settings["results_channel"], CHANNEL_MIN_UM))

    # outline
    rows = floorplan["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + round(ROW_HEIGHT_UM * dbu))
    if placed["die"] != floorplan["die"]:
        fail("outline: the placed die %s differs from the floorplan's %s" % (placed["die"], floorplan["die"]))
    die = floorplan["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / dbu ** 2
    note("die %.3f x %.3f um, %.1f um2" % ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu, die_area))
    if die_area > DIE_AREA_MAX_UM2:
        fail("outline: die area %.1f um2, over %.0f um2" % (die_area, DIE_AREA_MAX_UM2))
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    frozen = (round(float(settings["core_width"]) * dbu), round(float(settings["core_height"]) * dbu))
    if (core[2] - core[0], core[3] - core[1]) != frozen:
        fail("outline: core %.3f x %.3f um differs from the frozen %.3f x %.3f um" % (
            width, height, frozen[0] / dbu, frozen[1] / dbu))
    macro_area = area_of(floorplan, masters, lambda name, master: master["class"].startswith("BLOCK"))
    cell_area = area_of(floorplan, masters, lambda name, master: master["class"] == "CORE")
    utilization = (cell_area + macro_area) / (width * height)
    note("core %.2f x %.2f um, aspect %.3f" % (width, height, width / height))
    note("starting utilization %.1f%%: cells %.1f um2 and macros %.1f um2 of the netlist over the core" % (
        100 * utilization, cell_area, macro_area))
    if abs(width / height - ASPECT) > ASPECT_TOLERANCE:
        fail("outline: aspect %.3f, the plan's is %.1f" % (width / height, ASPECT))
    if not UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1]:
        fail("outline: starting utilization %.1f%% lies outside %.0f%% to %.0f%%" % (
            100 * utilization, 100 * UTILIZATION_RANGE[0], 100 * UTILIZATION_RANGE[1]))
    placed_cells = area_of(placed, masters, lambda name, master: master["class"] in ("CORE", "CORE WELLTAP"))
    note("placed utilization %.1f%% with taps and repairs" % (100 * (placed_cells + macro_area) / (width * height)))

    # macros
    boxes = {}
    for key, (instance, flush_sides, orientations) in MACROS.items():
        found = [name for name, component in placed["components"].items()
                 if name.startswith(instance + ".") or name == instance
                 if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")]
        if len(found) != 1:
            fail("macro %s: %d instances under %s" % (key, len(found), instance))
            continue
        component = placed["components"][found[0]]
        master = masters[component["master"]]
        box = (component["x"], component["y"], component["x"] + round(master["width"] * dbu),
               component["y"] + round(master["height"] * dbu))
        boxes[key] = box
        if component["status"] not in ("FIXED", "PLACED", "COVER") or component["x"] is None:
            fail("macro %s is not placed" % key)
        if component["orient"] not in orientations:
            fail("macro %s in %s, so its pins do not face the logic (wanted %s)" % (
                key, component["orient"], " or ".join(sorted(orientations))))
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            fail("macro %s lies outside the core" % key)
        for (start, step) in placed["tracks"].get(("M4", "Y"), []):
            if (component["y"] + round(0.012 * dbu) - start) % step:
                fail("macro %s: its M4 pins are off the M4 tracks" % key)
        gaps = {"west": box[0] - core[0], "south": box[1] - core[1], "east": core[2] - box[2], "north": core[3] - box[3]}
        for side in flush_sides:
            if gaps[side] >= ROW_HEIGHT_UM * dbu:
                fail("macro %s: %.2f um from the %s edge, not flush" % (key, gaps[side] / dbu, side))
    if "prior" in boxes:
        centre = (boxes["prior"][0] + boxes["prior"][2]) / 2
        if abs(centre - (core[0] + core[2]) / 2) > 0.05 * (core[2] - core[0]):
            fail("macro prior is not at the centre of the north edge")
    for key in ("mf", "res"):
        if key in boxes:
            centre = (boxes[key][1] + boxes[key][3]) / 2
            if abs(centre - (core[1] + core[3]) / 2) > 0.1 * (core[3] - core[1]):
                fail("macro %s is not in the middle of the core's height" % key)
    if "mf" in boxes and boxes["mf"][2] > (core[0] + core[2]) / 2:
        fail("macro mf is not in the west half")
    if "res" in boxes and boxes["res"][0] < (core[0] + core[2]) / 2:
        fail("macro res is not in the east half")

    # The stager stands west of the matched-filter file, and the output unit and results port east of
    # the results file, each in a channel of its own.
    if "mf" in boxes and boxes["mf"][0] - core[0] < CHANNEL_MIN_UM * dbu:
        fail("macro mf: %.2f um from the west edge, which leaves the stager less than %.0f um" % (
            (boxes["mf"][0] - core[0]) / dbu, CHANNEL_MIN_UM))
    if "res" in boxes and core[2] - boxes["res"][2] < CHANNEL_MIN_UM * dbu:
        fail("macro res: %.2f um inside the east edge, less than %.0f um" % (
            (core[2] - boxes["res"][2]) / dbu, CHANNEL_MIN_UM))

    # channels
    # A channel is the gap from a macro's side to the core edge or to the next macro across it.
    for key, box in boxes.items():
        sides = {
            "west": (box[0] - core[0], [other[2] for other in boxes.values() if other is not box
                                        and other[2] <= box[0] and other[1] < box[3] and other[3] > box[1]], box[0], -1),
            "east": (core[2] - box[2], [other[0] for other in boxes.values() if other is not box
                                        and other[0] >= box[2] and other[1] < box[3] and other[3] > box[1]], box[2], 1),
            "south": (box[1] - core[1], [other[3] for other in boxes.values() if other is not box
                                         and other[3] <= box[1] and other[0] < box[2] and other[2] > box[0]], box[1], -1),
            "north": (core[3] - box[3], [other[1] for other in boxes.values() if other is not box
                                         and other[1] >= box[3] and other[0] < box[2] and other[2] > box[0]], box[3], 1),
        }
        for side, (edge_gap, neighbours, position, sign) in sides.items():
            gap = min([edge_gap] + [sign * (neighbour - position) for neighbour in neighbours])
            if ROW_HEIGHT_UM * dbu <= gap < CHANNEL_MIN_UM * dbu:
                fail("macro %s: %s channel of %.2f um, neither zero nor %.0f um" % (key, side, gap / dbu, CHANNEL_MIN_UM))

    # keep-outs
    halo = (round(float(settings["macro_halo_x"]) * dbu), round(float(settings["macro_halo_y"]) * dbu))
    for key, box in boxes.items():
        for x, y, length, count in placed["rows"]:
            top = y + round(ROW_HEIGHT_UM * dbu)
            if x < box[2] + halo[0] and x + length > box[0] - halo[0] and y < box[3] + halo[1] and top > box[1] - halo[1]:
                fail("macro %s: a row reaches into its keep-out" % key)
                break

    # pins
    die = placed["die"]
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["layer"] in SUPPLY_ONLY_LAYERS or pin["layer"] not in PIN_LAYERS:
            fail("pin %s on %s" % (name, pin["layer"]))
        if pin["x"] is None:
            fail("pin %s is not placed" % name)
            continue
        side = ("west" if pin["x"] <= die[0] + dbu else "east" if pin["x"] >= die[2] - dbu
                else "south" if pin["y"] <= die[1] + dbu else "north" if pin["y"] >= die[3] - dbu else "inside")
        wanted = [target for prefix, target in PIN_SIDES.items() if name == prefix or name.startswith(prefix)]
        if not wanted:
            fail("pin %s has no side in the plan" % name)
        elif side != wanted[0]:
            fail("pin %s on the %s edge, the plan's is %s" % (name, side, wanted[0]))
    # root and port clock gates by the clock pin
    clock = placed["pins"].get("clk")
    for kind, setting in (("root", "root_clock_gates"), ("port", "port_clock_gates")):
        if setting not in settings:
            fail("settings: no %s" % setting)
            continue
        gates = [name for name, component in placed["components"].items()
                 if re.match(settings[setting].replace("*", ".*"), name) and component["master"].startswith("ICG")]
        if not gates:
            fail("no %s clock gate matches %s" % (kind, settings[setting]))
        for name in gates:
            component = placed["components"][name]
            if clock and clock["x"] is not None and component["x"] is not None:
                distance = (abs(component["x"] - clock["x"]) + abs(component["y"] - clock["y"])) / dbu
                if distance > ROOT_GATE_DISTANCE_UM:
                    fail("%s clock gate %s stands %.1f um from the clock pin" % (kind, name, distance))
        note("%s clock gates %d" % (kind, len(gates)))

    if not SUPPLY_ONLY_LAYERS <= placed["special_layers"]:
        fail("the grid has no %s" % " ".join(sorted(SUPPLY_ONLY_LAYERS - placed["special_layers"])))

    check_scan(placed, masters, settings)

    print("%d failures" % len(failures) if failures else "floorplan and scan targets met")
    return 1 if failures else 0


def check_scan(design, masters, settings):
    components = design["components"]
    pins_of = defaultdict(dict)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_of[instance][pin] = net
    driver = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            direction = masters.get(components[instance]["master"], {}).get("pins", {}).get(pin, ("INPUT",))[0]
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def clock_domain(net):
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            instance, pin = source
            if instance == "PIN":
                return pin
            master = components[instance]["master"]
            step = "CLK" if master.startswith("ICG") else "A" if re.match(r"(BUF|INV|HB|CKINV)", master) else None
            if step is None or step not in pins_of[instance]:
                return None
            net = pins_of[instance][step]
        return None

    flops = [name for name, component in components.items() if component["master"].startswith("SDFH")]

    # Spare flip-flops whose clock, scan-in and scan-enable are held by tie cells belong to no
    # chain. A spare that a metal change has wired in counts as any other flip-flop.
    def tied(name):
        sources = [driver.get(pins_of[name].get(pin)) for pin in ("CLK", "SE", "SI")]
        return all(source and source[0] != "PIN" and components[source[0]]["master"].startswith(("TIELO", "TIEHI"))
                   for source in sources)

    prefix = settings.get("spare_prefix")
    spares = {name for name in flops if prefix and name.startswith(prefix + "_") and tied(name)}
    flops = [name for name in flops if name not in spares]
    if spares:
        note("spare flip-flops %d, tied off and in no chain" % len(spares))
    domain = {name: clock_domain(pins_of[name].get("CLK")) for name in flops}
    resets = [name for name, component in components.items() if re.match(r"DFF", component["master"])]
    for name in resets:
        if not re.match(settings["reset_synchronizers"].replace("*", ".*"), name):
            fail("scan: %s is a %s, not a scan flip-flop" % (name, components[name]["master"]))

    # Hold repair may put buffers, delay cells or inverter pairs into a link. A scan input behind
    # an odd number of inverters would take the link's value inverted, which the chains must not.
    def scan_inputs_behind_buffers(net, depth=0, odd=False):
        found = []
        if depth == 8:
            return found
        for instance, pin in loads.get(net, []):
            master = components[instance]["master"]
            if pin == "A" and master.startswith(NON_INVERTING + INVERTING):
                output = pins_of[instance].get("Y")
                inverted = odd != master.startswith(INVERTING)
                for load, load_pin in loads.get(output, []):
                    if load_pin == "SI":
                        if inverted:
                            fail("scan: %s takes its link through an odd number of inverters" % load)
                        found.append(load)
                found += scan_inputs_behind_buffers(output, depth + 1, inverted)
        return found

    # The last flip-flop reaches its scan output through the gate with scan_en and buffers.
    def reaches_port(net, port, depth=0):
        if ("PIN", port) in design["nets"].get(net, []):
            return True
        if depth == 4:
            return False
        for instance, pin in loads.get(net, []):
            master = components[instance]["master"]
            if master.startswith(NON_INVERTING) or (master.startswith("AND2") and pin == "A"):
                if reaches_port(pins_of[instance].get("Y"), port, depth + 1):
                    return True
        return False

    # chains from scan_in[i] through SI and QN to scan_out[i]
    chains = []
    in_chain = set()
    for index in range(CLOCK_CHAINS + RING_CHAINS):
        port = "scan_in[%d]" % index
        if port not in design["pins"]:
            fail("scan: no port %s" % port)
            chains.append([])
            continue
        net = design["pins"][port]["net"]
        members = []
        while True:
            following = [instance for instance, pin in loads.get(net, []) if pin == "SI"]

            # repair may put buffers into a link, also where the link has functional loads
            if not following:
                following = scan_inputs_behind_buffers(net)
            if len(following) != 1:
                break
            instance = following[0]
            if instance in in_chain:
                fail("scan: chain %d loops at %s" % (index, instance))
                break
            members.append(instance)
            in_chain.add(instance)
            net = pins_of[instance].get("QN")
        if not reaches_port(net, "scan_out[%d]" % index):
            fail("scan: chain %d does not end at scan_out[%d]" % (index, index))
        chains.append(members)
    for name in flops:
        if name not in in_chain:
            fail("scan: %s is in no chain" % name)
            break
    lengths = [len(chain) for chain in chains]
    note("scan chains %s; every link inverts, as SDFH has only QN" % " ".join(str(length) for length in lengths))
    clock_lengths = lengths[:CLOCK_CHAINS]
    if clock_lengths and max(clock_lengths) - min(clock_lengths) > 1:
        fail("scan: clk chains are unbalanced, %d to %d" % (min(clock_lengths), max(clock_lengths)))
    for index, chain in enumerate(chains):
        wanted = "clk" if index < CLOCK_CHAINS else "ring_clk"
        wrong = [name for name in chain if domain[name] != wanted]
        if wrong:
            fail("scan: chain %d holds %d flip-flops not on %s, such as %s" % (index, len(wrong), wanted, wrong[0]))

    # No chain may end on a flip-flop that captures from the other clock domain.
    sources = {}

    def domains_into(net, depth=0):
        if net in sources:
            return sources[net]
        sources[net] = set()
        found = set()
        source = driver.get(net)
        if source and source[0] != "PIN" and depth < 400:
            instance, pin = source
            master = components[instance]["master"]
            if instance in domain:
                found = {domain[instance]}
            elif not masters.get(master, {}).get("class", "").startswith("BLOCK") and not master.startswith("DFF"):
                for input_pin, input_net in pins_of[instance].items():
                    if masters[master]["pins"].get(input_pin, ("",))[0] == "INPUT" and masters[master]["pins"][input_pin][1] == "SIGNAL":
                        found |= domains_into(input_net, depth + 1)
        sources[net] = found
        return found

    sys.setrecursionlimit(10000)
    for index, chain in enumerate(chains):
        if chain:
            last = chain[-1]
            if domains_into(pins_of[last].get("D")) - {domain[last]}:
                fail("scan: chain %d ends on %s, which captures from the other clock domain" % (index, last))

    # scan enable: every SE is reached from scan_en through buffers and pairs of inverters
    # Repair may split the tree with an inverter pair, which keeps the polarity; an odd count does not.
    fanout = 0
    reached = set()
    inverted = set()
    pending = [(design["pins"]["scan_en"]["net"], False)] if "scan_en" in design["pins"] else []
    seen = set()
    while pending:
        net, odd = pending.pop()
        if (net, odd) in seen:
            continue
        seen.add((net, odd))
        fanout = max(fanout, len(loads.get(net, [])))
        for instance, pin in loads.get(net, []):
            master = components[instance]["master"]
            if pin == "SE":
                (inverted if odd else reached).add(instance)
            elif master.startswith(NON_INVERTING) and pin == "A":
                pending.append((pins_of[instance].get("Y"), odd))
            elif master.startswith(INVERTING) and pin == "A":
                pending.append((pins_of[instance].get("Y"), not odd))
    if inverted:
        fail("scan: %d scan enables see scan_en inverted, such as %s" % (len(inverted), sorted(inverted)[0]))
    missing = [name for name in flops if name not in reached]
    if missing:
        fail("scan: %d scan enables are not on scan_en's buffer tree, such as %s" % (len(missing), missing[0]))
    note("scan_en tree: largest fanout %d" % fanout)
    if fanout > SCAN_ENABLE_FANOUT_MAX:
        fail("scan: scan_en drives %d loads from one net, more than %d" % (fanout, SCAN_ENABLE_FANOUT_MAX))


if __name__ == "__main__":
    sys.exit(main())
