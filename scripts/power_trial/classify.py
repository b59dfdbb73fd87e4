"""Sums the per-cell power table of cell_power.tcl by group of cells."""

import collections
import sys


def group(name, cell):
    if cell.startswith("fakeregfile"):
        return "register files"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith("rebuffer"):
        return "repair buffers"
    if name.startswith(("clkbuf", "clock_free")):
        return "clock buffers"
    if cell.startswith("ICG"):
        return "clock gates"
    if "DFF" in cell or cell.startswith("SDF"):
        if "residual_file" in name:
            return "flip-flops, residual entries"
        if "estimate_file" in name:
            return "flip-flops, estimate entries"
        return "flip-flops, other"
    return "logic"


def main():
    power = collections.Counter()
    count = collections.Counter()
    leakage = collections.Counter()
    rows = 0
    for line in open(sys.argv[1]):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit("cannot read the line %r" % line)
        name, cell = fields[0], fields[1]
        if cell.startswith(("FILLER", "TAP")):
            continue
        rows += 1
        key = group(name, cell)
        power[key] += float(fields[5])
        count[key] += 1
        if not cell.startswith("fakeregfile"):
            leakage[cell.rsplit("_", 1)[-1]] += float(fields[4])
    if not rows:
        sys.exit("no cells in %s" % sys.argv[1])
    for key in sorted(power):
        print("%-30s %6d %9.3f mW" % (key, count[key], power[key] * 1e3))
    print("%-30s %6s %9.3f mW" % ("standard cells", "", sum(v for k, v in power.items() if k != "register files") * 1e3))
    for flavour in sorted(leakage):
        print("%-30s %6s %9.4f mW" % ("leakage, flavour " + flavour, "", leakage[flavour] * 1e3))


if __name__ == "__main__":
    main()
