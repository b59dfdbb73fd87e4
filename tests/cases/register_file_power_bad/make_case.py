#!/usr/bin/env python3
"""Writes the bad case of the register-file power: the tables that flow/register_file_power.tcl
would write for the results file alone, with a sign-off report beside them.

The full-load report puts the instance 1% above its pins, as when a pin's energy is missing from
the pin table. In the idle window one write-data pin has no activity in the activity file.
"""

import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))
INSTANCE = "u_sram_res.u_macro"
MASTER = "fakeregfile_64x64"
PERIOD_S = 0.889e-9
CYCLES = {"full_load": 3240, "idle": 2000}
MISSING_PIN = ("idle", "wdata_in[5]")
REPORT_EXCESS = {"full_load": 1.01, "idle": 1.0}

# from the kit's Liberty of the 64x64 register file
CLOCK_ENERGY = 1.345e-12
ENABLE_ENERGY = 0.013e-12
LEAKAGE_W = 128.9e-6
RDATA_LOAD_F = 2.0e-15


def pins(window):
    """Pin, direction and toggles in the window, in the Liberty's order."""
    cycles = CYCLES[window]
    full = window == "full_load"
    listed = [("wclk", "input", 2 * cycles if full else 0), ("rclk", "input", 2 * cycles)]
    listed += [("wen_in", "input", cycles // 12 if full else 0), ("ren_in", "input", cycles // 12 if full else 0)]
    for bus, direction, rate in [("raddr_in", "input", 0.05), ("waddr_in", "input", 0.18), ("wdata_in", "input", 0.16),
                                 ("wmask_in", "input", 0.11), ("rdata_out", "output", 0.08)]:
        width = 6 if "addr" in bus else 64
        for index in range(width):
            listed.append(("%s[%d]" % (bus, index), direction, int(rate * cycles) if full else 0))
    return listed


def origin(pin, window):
    if pin == "rclk":
        return "clock"
    if pin.startswith("rdata_out"):
        return "unknown"
    if (window, pin) == MISSING_PIN:
        return "propagated"
    return "saif"


def write(name, lines):
    with open(os.path.join(HERE, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    write("clocks.tsv", ["clock\tperiod_s", "clk\t%r" % PERIOD_S, "ring_clk\t%r" % 1e-8])
    write("libraries.txt", ["%s\t${FLOW_HOME}/platforms/asap7/lib/NLDM/%s.lib" % (MASTER, MASTER)])
    write("clock_sources.tsv", [
        "instance\tpin\tnet\tsource\tmaster\tbuffers\tinversions\tgate_source",
        "%s\twclk\tclknet_leaf_13__10794_\tu_gate_output.u_cell\tICGx2_ASAP7_75t_L\t3\t0\tport:clk" % INSTANCE,
        "%s\trclk\tclknet_leaf_94_clock_free2391\tport:clk\t\t6\t0\t" % INSTANCE])

    for window, cycles in CYCLES.items():
        seconds = cycles * PERIOD_S
        rows = ["instance\tmaster\tpin\tdirection\tdensity_per_s\tduty\torigin\tsaif_toggles\tsaif_duty\tsaif_unknown\tsaif_s\tload_f"]
        internal = 0.0
        unannotated = []
        for pin, direction, toggles in pins(window):
            density = toggles / seconds
            kind = origin(pin, window)
            saif = [str(toggles), "0.5", "0.0"]
            if (window, pin) == MISSING_PIN:
                saif = ["", "", ""]
                unannotated.append("%s/%s" % (INSTANCE, pin))
            # OpenSTA keeps no activity on the outputs.
            shown = 0.0 if kind == "unknown" else density
            load = repr(RDATA_LOAD_F) if direction == "output" else ""
            rows.append("\t".join([INSTANCE, MASTER, pin, direction, "%.5e" % shown, "0.500", kind] + saif
                                  + [repr(seconds), load]))
            if pin in ("wclk", "rclk"):
                internal += CLOCK_ENERGY * density
            elif pin in ("wen_in", "ren_in"):
                internal += ENABLE_ENERGY * density
        write("%s_pins.tsv" % window, rows)

        internal *= REPORT_EXCESS[window]
        write("%s_instances.txt" % window, [
            "     Internal    Switching      Leakage        Total",
            "        Power        Power        Power        Power (Watts)",
            "-" * 52,
            " %.6e %.6e %.6e %.6e %s" % (internal, 0.0, LEAKAGE_W, internal + LEAKAGE_W, INSTANCE)])
        write("%s_annotation.txt" % window, [
            "saif        %5d" % (len(rows) - 1 - len(unannotated)),
            "unannotated %5d" % len(unannotated),
            "Unannotated pins:"] + [" " + pin for pin in unannotated])

    with open(os.path.join(HERE, "report.json"), "w") as handle:
        json.dump({"figures": {"macro_power_mw": 8.7, "power_mw": 8.7}}, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
