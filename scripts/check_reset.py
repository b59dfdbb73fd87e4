#!/usr/bin/env python3
"""Four-state reset check: no control output of mud is unknown after both resets."""

import argparse
import os
import re
import sys

CONTROL_OUTPUTS = [
    ("gram_tready", 1),
    ("prior_tready", 1),
    ("res_tvalid", 1),
    ("res_tlast", 1),
    ("res_tuser", 12),
    ("ring_sdo", 1),
    ("scan_out", 9),
]

# The design starts from X with every input but the clocks and resets low. Both resets are held
# for four ring clock cycles (45 compute cycles) and released away from either clock edge. The ring
# handshake flip-flops have no reset and become known one ring clock edge into the ring reset plus
# three compute cycles, well inside this window.
HOLD_NS = 40.2
RUN_NS = 100.0
RING_PHASE_NS = 3.1

BENCH = """`timescale 1ns/1ps
module mud_reset_check;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         gram_tvalid = 1'b0;
  logic [127:0] gram_tdata = '0;
  logic [7:0]   gram_tuser = '0;
  logic         gram_tlast = 1'b0;
  logic         prior_tvalid = 1'b0;
  logic [63:0]  prior_tdata = '0;
  logic [7:0]   prior_tuser = '0;
  logic         prior_tlast = 1'b0;
  logic         res_tready = 1'b0;
  logic         ring_sdi = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  wire          gram_tready;
  wire          prior_tready;
  wire          res_tvalid;
  wire  [63:0]  res_tdata;
  wire  [11:0]  res_tuser;
  wire          res_tlast;
  wire          ring_sdo;
  wire  [8:0]   scan_out;

  mud dut (
    .clk(clk),
    .rst_n(rst_n),
    .gram_tvalid(gram_tvalid),
    .gram_tready(gram_tready),
    .gram_tdata(gram_tdata),
    .gram_tuser(gram_tuser),
    .gram_tlast(gram_tlast),
    .prior_tvalid(prior_tvalid),
    .prior_tready(prior_tready),
    .prior_tdata(prior_tdata),
    .prior_tuser(prior_tuser),
    .prior_tlast(prior_tlast),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .res_tuser(res_tuser),
    .res_tlast(res_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_sdi(ring_sdi),
    .ring_sdo(ring_sdo),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  always begin
    #0.444 clk = 1'b1;
    #0.445 clk = 1'b0;
  end

  initial begin
    #%(ring_phase)s;
    forever begin
      #5.0 ring_clk = ~ring_clk;
    end
  end

  // samples
  always @(negedge clk) begin
    $display("SAMPLE %%0t %(formats)s", $realtime, %(signals)s);
  end

  initial begin
    #%(hold)s;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("RELEASE %%0t", $realtime);
    #%(run)s;
    $display("DONE %%0t", $realtime);
    $finish;
  end

endmodule
"""

SAMPLE = re.compile(r"^SAMPLE (\d+(?:\.\d+)?) (.*)$")
MARK = re.compile(r"^(RELEASE|DONE) (\d+(?:\.\d+)?)$")


def write_bench(path):
    formats = " ".join("%s=%%b" % name for name, _ in CONTROL_OUTPUTS)
    signals = ", ".join(name for name, _ in CONTROL_OUTPUTS)
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as out:
        out.write(BENCH % {"ring_phase": RING_PHASE_NS, "hold": HOLD_NS, "run": RUN_NS,
                           "formats": formats, "signals": signals})
    print("reset check: bench written to %s" % path)


def judge(log_path, status, label):
    problems = []
    try:
        with open(log_path, errors="replace") as log:
            lines = log.read().splitlines()
    except OSError as error:
        sys.exit("reset check %s: cannot read %s: %s" % (label, log_path, error))

    release = None
    done = None
    samples = []
    widths = dict(CONTROL_OUTPUTS)
    for number, line in enumerate(lines, 1):
        if line.startswith(("SAMPLE", "RELEASE", "DONE")):
            mark = MARK.match(line)
            sample = SAMPLE.match(line)
            if mark:
                # the bench prints times in ps
                if mark.group(1) == "RELEASE":
                    release = float(mark.group(2)) / 1000.0
                else:
                    done = float(mark.group(2)) / 1000.0
                continue
            values = dict(field.split("=", 1) for field in sample.group(2).split()) if sample else {}
            if (not sample or sorted(values) != sorted(widths)
                    or any(len(values[name]) != widths[name] for name in widths)
                    or any(not re.fullmatch(r"[01xzXZ]+", value) for value in values.values())):
                problems.append("line %d of the log cannot be read: %s" % (number, line[:120]))
                continue
            samples.append((float(sample.group(1)) / 1000.0, values))
        elif re.search(r"\b(error|fatal|assertion)\b", line, re.IGNORECASE):
            problems.append("the simulator reports: %s" % line[:160])

    if status != 0:
        problems.append("the simulator exited with status %d" % status)
    if release is None or done is None:
        problems.append("the run did not reach its %s mark" % ("release" if release is None else "end"))
    after = [(time, values) for time, values in samples if release is not None and time > release]
    if not after:
        problems.append("no sample after the release")

    # table of the control outputs after the release
    print("reset check %s: %d samples after the release at %s ns, to %s ns" % (
        label, len(after), "-" if release is None else release, "-" if done is None else done))
    print("%-14s %-14s %-10s %s" % ("output", "last value", "unknown", "last unknown at ns"))
    for name, _ in CONTROL_OUTPUTS:
        unknown = [time for time, values in after if re.search(r"[xzXZ]", values[name])]
        last_value = after[-1][1][name] if after else "-"
        print("%-14s %-14s %-10d %s" % (name, last_value, len(unknown), unknown[-1] if unknown else "-"))
        if unknown:
            problems.append("%s is unknown after the reset (%d of %d samples, last %s at %s ns)" % (
                name, len(unknown), len(after), after[-1][1][name], unknown[-1]))

    for problem in problems:
        print("FAIL " + problem)
    if problems:
        print("reset check %s: FAIL" % label)
        sys.exit(1)
    print("reset check %s: PASS" % label)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench", help="write the testbench")
    bench.add_argument("--out", required=True)
    verdict = commands.add_parser("judge", help="judge a simulation log")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    verdict.add_argument("--label", default="", help="name of the design under check")
    args = parser.parse_args()

    if args.command == "bench":
        write_bench(args.out)
    else:
        judge(args.log, args.status, args.label)


if __name__ == "__main__":
    main()
