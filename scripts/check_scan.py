#!/usr/bin/env python3
"""Scan shift check: a pattern pushed into each chain of a netlist must come out intact."""

import argparse
import json
import os
import random
import re
import sys

CHAINS = 9
CLOCK_CHAINS = 8
SHIFT_PERIOD_NS = 10

# A pair of ones walks through zeros and a pair of zeros through ones, then random bits follow.
WALKING_PAIRS = [0] * 8 + [1, 1] + [0] * 8 + [1] * 8 + [0, 0] + [1] * 8
RANDOM_BITS = 64

BENCH = """`timescale 1ns/1ps
module mud_scan_check;

  localparam int CYCLES = %(cycles)d;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [8:0]   scan_in = '0;
  logic [8:0]   stimulus [0:CYCLES-1];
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
    .rst_n(1'b1),
    .gram_tvalid(1'b0),
    .gram_tready(gram_tready),
    .gram_tdata(128'h0),
    .gram_tuser(8'h00),
    .gram_tlast(1'b0),
    .prior_tvalid(1'b0),
    .prior_tready(prior_tready),
    .prior_tdata(64'h0),
    .prior_tuser(8'h00),
    .prior_tlast(1'b0),
    .res_tvalid(res_tvalid),
    .res_tready(1'b0),
    .res_tdata(res_tdata),
    .res_tuser(res_tuser),
    .res_tlast(res_tlast),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_sdi(1'b0),
    .ring_sdo(ring_sdo),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks pulse together, as they do in the shift mode.
  always begin
    #%(half)s;
    clk = 1'b1;
    ring_clk = 1'b1;
    #%(half)s;
    clk = 1'b0;
    ring_clk = 1'b0;
  end

  // shift
  initial begin
    $readmemb("%(stimulus)s", stimulus);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      @(posedge clk);
      @(negedge clk);
      $display("SHIFT %%0d %%b", cycle, scan_out);
    end
    $display("DONE %%0d", CYCLES);
    $finish;
  end

endmodule
"""


def read_report(path):
    chains = {}
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit("scan check: cannot read the chain report %s: %s" % (path, error))
    for number, line in enumerate(lines, 1):
        header = re.fullmatch(r"chain (\d+) (\w+) (\d+)", line)
        member = re.fullmatch(r"  (\S+)", line)
        if header:
            current = int(header.group(1))
            if current in chains:
                sys.exit("scan check: chain %d appears twice in %s" % (current, path))
            chains[current] = {"domain": header.group(2), "length": int(header.group(3)), "members": []}
        elif member and current is not None:
            chains[current]["members"].append(member.group(1).replace("\\", ""))
        elif line.strip():
            sys.exit("scan check: line %d of %s cannot be read: %s" % (number, path, line))
    problems = []
    if sorted(chains) != list(range(CHAINS)):
        problems.append("the report holds chains %s, the plan has 0 to %d" % (sorted(chains), CHAINS - 1))
    for index, chain in sorted(chains.items()):
        domain = "clk" if index < CLOCK_CHAINS else "ring_clk"
        if chain["domain"] != domain:
            problems.append("chain %d is on %s, the plan puts it on %s" % (index, chain["domain"], domain))
        if chain["length"] != len(chain["members"]) or chain["length"] < 1:
            problems.append("chain %d gives %d flip-flops and lists %d" % (
                index, chain["length"], len(chain["members"])))
    if problems:
        for problem in problems:
            print("FAIL " + problem)
        sys.exit("scan check: the chain report %s is not usable" % path)
    return chains


def scan_flops_of(netlist_path):
    try:
        text = open(netlist_path).read()
    except OSError as error:
        sys.exit("scan check: cannot read the netlist %s: %s" % (netlist_path, error))
    instances = re.findall(r"^\s*(SDFH\w+|TIE\w+)_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if not any(master.startswith("SDFH") for master, name, pins in instances):
        sys.exit("scan check: no scan flip-flop in %s" % netlist_path)

    # Spare flip-flops hold their clock, scan-in and scan-enable on tie cells and are in no chain.
    ties = set()
    for master, name, pins in instances:
        if master.startswith("TIE"):
            ties.update(net.strip() for net in re.findall(r"\.[LH]\(([^()]*)\)", pins))
    flops = set()
    spares = set()
    for master, name, pins in instances:
        if not master.startswith("SDFH"):
            continue
        nets = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        name = name.lstrip("\\")
        if re.match(r"spare_x\d+_y\d+_[a-z]_flop$", name) and all(nets.get(pin) in ties for pin in ("CLK", "SE", "SI")):
            spares.add(name)
        else:
            flops.add(name)
    if spares:
        print("     spare flip-flops %d, tied off and in no chain" % len(spares))
    return flops


def write_bench(args):
    chains = read_report(args.report)
    flops = scan_flops_of(args.netlist)

    # The report must cover the scan flip-flops of this netlist, each once.
    listed = [name for chain in chains.values() for name in chain["members"]]
    missing = sorted(set(listed) - flops)
    unlisted = sorted(flops - set(listed))
    repeated = len(listed) - len(set(listed))
    if missing or unlisted or repeated:
        for name in missing[:5]:
            print("FAIL %s is in the report and not in the netlist" % name)
        for name in unlisted[:5]:
            print("FAIL %s is a scan flip-flop that no chain lists" % name)
        if repeated:
            print("FAIL %d flip-flops are listed twice" % repeated)
        sys.exit("scan check: the report does not match the netlist (%d missing, %d unlisted, %d repeated)" % (
            len(missing), len(unlisted), repeated))

    pattern_bits = len(WALKING_PAIRS) + RANDOM_BITS
    cycles = max(chain["length"] for chain in chains.values()) + pattern_bits
    streams = []
    for index in range(CHAINS):
        generator = random.Random(args.seed * 100 + index)
        stream = WALKING_PAIRS + [generator.randint(0, 1) for _ in range(cycles - len(WALKING_PAIRS))]
        streams.append("".join(str(bit) for bit in stream))

    os.makedirs(args.out_dir, exist_ok=True)
    stimulus_path = os.path.abspath(os.path.join(args.out_dir, "scan_stimulus.mem"))
    with open(stimulus_path, "w") as out:
        for cycle in range(cycles):
            out.write("".join(streams[index][cycle] for index in reversed(range(CHAINS))) + "\n")
    with open(os.path.join(args.out_dir, "mud_scan_check.sv"), "w") as out:
        out.write(BENCH % {"cycles": cycles, "half": SHIFT_PERIOD_NS / 2, "stimulus": stimulus_path})
    plan = {"netlist": args.netlist, "report": args.report, "cycles": cycles,
            "chains": [{"length": chains[index]["length"], "domain": chains[index]["domain"],
                        "stream": streams[index]} for index in range(CHAINS)]}
    with open(os.path.join(args.out_dir, "plan.json"), "w") as out:
        json.dump(plan, out)
    print("scan check: %d chains, %d scan flip-flops, %d shift cycles, bench in %s" % (
        CHAINS, len(listed), cycles, args.out_dir))


def measured_shift(stream, observed):
    # the delay and inversion under which the known output bits follow the input, if any
    for delay in range(1, len(observed) + 1):
        for inversion in (0, 1):
            compared = 0
            for cycle, bit in enumerate(observed):
                if cycle - delay + 1 < 0 or bit not in "01":
                    continue
                if int(bit) != int(stream[cycle - delay + 1]) ^ inversion:
                    break
                compared += 1
            else:
                if compared >= 16:
                    return delay, inversion
    return None


def judge(args):
    try:
        plan = json.load(open(args.plan))
        lines = open(args.log, errors="replace").read().splitlines()
    except (OSError, ValueError) as error:
        sys.exit("scan check %s: cannot read its inputs: %s" % (args.label, error))

    problems = []
    outputs = {}
    done = False
    for number, line in enumerate(lines, 1):
        shift = re.fullmatch(r"SHIFT (\d+) ([01xzXZ]{%d})" % CHAINS, line)
        if shift:
            outputs[int(shift.group(1))] = shift.group(2).lower()
        elif re.fullmatch(r"DONE %d" % plan["cycles"], line):
            done = True
        elif line.startswith(("SHIFT", "DONE")):
            problems.append("line %d of the log cannot be read: %s" % (number, line[:120]))
        elif re.search(r"\b(error|fatal|assertion)\b", line, re.IGNORECASE):
            problems.append("the simulator reports: %s" % line[:160])
    if args.status != 0:
        problems.append("the simulator exited with status %d" % args.status)
    if not done or sorted(outputs) != list(range(plan["cycles"])):
        problems.append("the run did not finish its %d shift cycles (%d seen)" % (plan["cycles"], len(outputs)))

    print("scan check %s: %s" % (args.label, plan["netlist"]))
    print("%-6s %-9s %-8s %-10s %-11s %-9s %-9s %s" % (
        "chain", "clock", "length", "inversion", "known from", "compared", "mismatch", "measured"))
    # Every SDFH link inverts, so a chain of odd length returns its pattern inverted.
    for index, chain in enumerate(plan["chains"]):
        length = chain["length"]
        inversion = length % 2
        stream = chain["stream"]
        observed = "".join(outputs.get(cycle, "x" * CHAINS)[CHAINS - 1 - index] for cycle in range(plan["cycles"]))
        mismatches = []
        for cycle in range(length - 1, plan["cycles"]):
            expected = str(int(stream[cycle - length + 1]) ^ inversion)
            if observed[cycle] != expected:
                mismatches.append(cycle)
        compared = plan["cycles"] - length + 1
        known = next((cycle for cycle, bit in enumerate(observed) if bit in "01"), None)
        measured = "as expected"
        if mismatches:
            found = measured_shift(stream, observed)
            measured = ("%d edges, %s" % (found[0], "inverted" if found[1] else "true")) if found else "no shift of the pattern"
            problems.append("chain %d: %d of %d bits wrong, first after edge %d (scan_out %s, expected %s); output follows %s" % (
                index, len(mismatches), compared, mismatches[0], observed[mismatches[0]],
                str(int(stream[mismatches[0] - length + 1]) ^ inversion), measured))
        print("%-6d %-9s %-8d %-10s %-11s %-9d %-9d %s" % (
            index, chain["domain"], length, "odd" if inversion else "even", "-" if known is None else known,
            compared, len(mismatches), measured))

    for problem in problems:
        print("FAIL " + problem)
    if problems:
        print("scan check %s: FAIL" % args.label)
        sys.exit(1)
    print("scan check %s: PASS" % args.label)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench", help="write the testbench and its stimulus")
    bench.add_argument("--report", required=True, help="chain report of the layout")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--out-dir", required=True)
    bench.add_argument("--seed", type=int, default=1)
    verdict = commands.add_parser("judge", help="judge a simulation log")
    verdict.add_argument("--plan", required=True, help="plan.json written with the bench")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    verdict.add_argument("--label", default="")
    args = parser.parse_args()

    if args.command == "bench":
        write_bench(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
