#!/usr/bin/env python3
"""Clock-edge check: edge counts at every clock-gate output and register-file clock pin."""

import argparse
import re
import sys

WINDOWS = ("running", "traffic", "quiet")
WINDOW_TITLES = ("running", "stalled with traffic", "stalled and quiet")
KINDS = {"ROOT": 4, "PORT": 10, "PIN": 14}

WINDOWS_LINE = re.compile(r"^EDGE WINDOWS (\d+) (\d+) (\d+) settle (\d+)$")
ROW_LINE = re.compile(r"^EDGE (ROOT|PORT) (\S+) (\d+) (\d+) (\d+) faults (\d+)$")
PIN_LINE = re.compile(r"^EDGE PIN (\S+) (\d+) (\d+) (\d+) faults (\d+) quiet (\d+)$")
SCAN_LINE = re.compile(r"^EDGE SCAN faults (\d+)$")
FAULT_LINE = re.compile(r"^EDGE FAULT cycle (\d+) at \S+ ns: (.*)$")

RULES = {
    "ROOT": "rose with its stall held",
    "PORT": "rose with its port's enable low at the macro pin",
    "PIN": "rose with its port's enable low or the read stall held",
}


def read_run(name, log_path, status, needs):
    """Return the run's counts and a list of failure lines."""
    failures = []
    try:
        with open(log_path) as log:
            lines = [line.rstrip("\n") for line in log]
    except OSError as error:
        return None, [f"FAIL {name}: cannot read {log_path}: {error}"]

    if status != 0:
        failures.append(f"FAIL {name}: the simulation exited with status {status}")
    if any(line.startswith("BENCH FAIL") for line in lines):
        failures.append(f"FAIL {name}: the bench failed: " + next(line for line in lines if line.startswith("BENCH FAIL"))[:200])
    if "BENCH PASS" not in lines:
        failures.append(f"FAIL {name}: no BENCH PASS in {log_path}")

    run = {"windows": None, "settle": None, "rows": {kind: [] for kind in KINDS}, "scan": None, "faults": {}}
    ended = False
    for line in lines:
        if not line.startswith("EDGE "):
            continue
        if line == "EDGE END":
            ended = True
            continue
        match = FAULT_LINE.match(line)
        if match:
            subject = match.group(2).split()[0]
            run["faults"].setdefault(subject, line)
            continue
        match = WINDOWS_LINE.match(line)
        if match:
            run["windows"] = [int(value) for value in match.group(1, 2, 3)]
            run["settle"] = int(match.group(4))
            continue
        match = ROW_LINE.match(line)
        if match:
            kind, gate = match.group(1, 2)
            counts = [int(value) for value in match.group(3, 4, 5)]
            run["rows"][kind].append((gate, counts, int(match.group(6)), 0))
            continue
        match = PIN_LINE.match(line)
        if match:
            counts = [int(value) for value in match.group(2, 3, 4)]
            run["rows"]["PIN"].append((match.group(1), counts, int(match.group(5)), int(match.group(6))))
            continue
        match = SCAN_LINE.match(line)
        if match:
            run["scan"] = int(match.group(1))
            continue
        failures.append(f"FAIL {name}: unparsed line: {line[:200]}")

    if not ended or run["windows"] is None or run["scan"] is None:
        failures.append(f"FAIL {name}: the edge counts are missing or cut short in {log_path}")
        return run, failures
    for kind, expected in KINDS.items():
        if len(run["rows"][kind]) != expected:
            failures.append(f"FAIL {name}: {len(run['rows'][kind])} {kind.lower()} rows, expected {expected}")

    # the windows that the run is for
    for window in needs:
        index = WINDOWS.index(window)
        if run["windows"][index] == 0:
            failures.append(f"FAIL {name}: no cycle in the window '{WINDOW_TITLES[index]}'")
        elif window == "traffic" and sum(counts[index] for _, counts, _, _ in run["rows"]["PORT"]) == 0:
            failures.append(f"FAIL {name}: no port gate opened with the stall held, so the run took no input while stalled")

    # judgement
    if run["scan"]:
        failures.append(f"FAIL {name}: scan_en was not low in {run['scan']} cycles")
    for kind in KINDS:
        for gate, counts, faults, quiet_faults in run["rows"][kind]:
            if faults:
                first = run["faults"].get(gate, "")
                failures.append(f"FAIL {name}: {gate} {RULES[kind]} in {faults} cycles; first: {first}")
            if quiet_faults:
                failures.append(f"FAIL {name}: {gate} rose in {quiet_faults} cycles with the stall held and no traffic")
    return run, failures


def table(name, run):
    lines = []
    windows = run["windows"]
    lines.append(f"run {name}: " + ", ".join(f"{count} cycles {title}" for title, count in zip(WINDOW_TITLES, windows))
                 + f" (traffic: an input beat taken or a result offered within {run['settle']} cycles)")
    lines.append(f"  {'rising edges':<32} {'running':>8} {'traffic':>8} {'quiet':>8} {'faults':>7} {'quiet faults':>12}")
    for kind, title in (("ROOT", "root gates"), ("PORT", "port gates"), ("PIN", "register-file clock pins")):
        lines.append(f"  {title}")
        for gate, counts, faults, quiet_faults in run["rows"][kind]:
            quiet_column = str(quiet_faults) if kind == "PIN" else ""
            lines.append(f"  {gate:<32} {counts[0]:>8} {counts[1]:>8} {counts[2]:>8} {faults:>7} {quiet_column:>12}".rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", nargs=4, action="append", required=True, metavar=("NAME", "LOG", "STATUS", "NEEDS"),
                        help="a run's name, log and exit status, and the windows it must hold (comma list of "
                             + ", ".join(WINDOWS) + ")")
    parser.add_argument("--summary", help="file for the table and verdict")
    args = parser.parse_args()

    report = []
    failures = []
    for name, log_path, status, needs in args.run:
        needs = [window for window in needs.split(",") if window]
        unknown = [window for window in needs if window not in WINDOWS]
        if unknown or not re.fullmatch(r"-?\d+", status):
            failures.append(f"FAIL {name}: bad arguments, status {status}, windows {needs}")
            continue
        run, run_failures = read_run(name, log_path, int(status), needs)
        failures.extend(run_failures)
        if run and run["windows"] is not None and all(len(run["rows"][kind]) == count for kind, count in KINDS.items()):
            report.extend(table(name, run))
            report.append("")

    report.extend(failures)
    report.append("clock edges: FAIL" if failures else "clock edges: pass")
    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if args.summary:
        with open(args.summary, "w") as summary:
            summary.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
