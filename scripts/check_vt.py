#!/usr/bin/env python3
"""Vt mix of a netlist or DEF: SLVT cells must stay at 35% of the cells or below."""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = [("L", "LVT"), ("SL", "SLVT"), ("R", "RVT"), ("SRAM", "SRAM")]
# Tap, filler and decap cells have no logic function, so they are left out of the count with the macros.
CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
MACRO = re.compile(r"^fakeregfile_\w+$")
# Spare cells serve no function until a later change wires them in, so they are left out too and
# cannot loosen the cap.
SPARE = re.compile(r"^spare_x\d+_y\d+_[a-z]_\w+$")


def masters_of_verilog(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", "endmodule;", text)
    masters = []
    modules = 0
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        words = statement.split(" ", 1)
        if words[0] == "module":
            modules += 1
        elif words[0] in ("input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"):
            continue
        else:
            instance = re.fullmatch(r"([A-Za-z_]\w*) (\\\S+|[A-Za-z_]\w*) ?\(.*\)", statement)
            if not instance:
                sys.exit("Vt check: cannot read this statement of %s: %s" % (path, statement[:160]))
            masters.append((instance.group(2).lstrip("\\"), instance.group(1)))
    if modules != 1:
        sys.exit("Vt check: %s holds %d modules, and only a flat netlist of one can be counted" % (path, modules))
    return masters


def masters_of_def(text, path):
    section = re.search(r"^COMPONENTS (\d+) ;\s*$(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        sys.exit("Vt check: %s has no COMPONENTS section" % path)
    masters = []
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        component = re.match(r"- (\S+) (\S+)( \+ .*)?$", statement)
        if not component:
            sys.exit("Vt check: cannot read this component of %s: %s" % (path, statement[:160]))
        masters.append((component.group(1).replace("\\", ""), component.group(2)))
    if len(masters) != int(section.group(1)):
        sys.exit("Vt check: %s announces %s components and lists %d" % (path, section.group(1), len(masters)))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--max-slvt-pct", type=float, default=35.0)
    args = parser.parse_args()

    try:
        text = open(args.design).read()
    except OSError as error:
        sys.exit("Vt check: cannot read %s: %s" % (args.design, error))
    if args.design.endswith(".def"):
        masters = masters_of_def(text, args.design)
    else:
        masters = masters_of_verilog(text, args.design)

    flavours = Counter()
    excluded = Counter()
    unknown = Counter()
    spares = 0
    for name, master in masters:
        if SPARE.match(name):
            spares += 1
        elif PHYSICAL_ONLY.match(master) or MACRO.match(master):
            excluded[master] += 1
        elif CELL.match(master):
            flavours[CELL.match(master).group(1)] += 1
        else:
            unknown[master] += 1
    if unknown:
        sys.exit("Vt check: masters of no known kind in %s: %s" % (
            args.design, ", ".join("%s (%d)" % item for item in sorted(unknown.items()))))
    cells = sum(flavours.values())
    if cells == 0:
        sys.exit("Vt check: no standard cell in %s" % args.design)

    # table
    print("Vt mix of %s" % args.design)
    print("%-8s %8s %8s" % ("flavour", "cells", "share"))
    for suffix, name in FLAVOURS:
        print("%-8s %8d %7.1f%%" % (name, flavours[suffix], 100.0 * flavours[suffix] / cells))
    print("%-8s %8d %7.1f%%" % ("total", cells, 100.0))
    print("left out: " + (", ".join("%s %d" % item for item in sorted(excluded.items())) or "no physical cell or macro"))
    print("left out: spare cells %d" % spares)

    slvt = 100.0 * flavours["SL"] / cells
    if slvt > args.max_slvt_pct:
        print("FAIL SLVT is %.1f%% of the cells, above %.1f%%" % (slvt, args.max_slvt_pct))
        print("Vt check: FAIL")
        sys.exit(1)
    print("Vt check: PASS, SLVT %.1f%% of the cells, limit %.1f%%" % (slvt, args.max_slvt_pct))


if __name__ == "__main__":
    main()
