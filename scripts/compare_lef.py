#!/usr/bin/env python3
"""Compares a block's LEF abstract with a reference abstract line by line, comments aside, and fails
on the first difference or on a file that cannot be read."""

import argparse
import difflib
import sys

SHOWN_LINES = 6


def read_lines(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        print("FAIL cannot read %s: %s" % (path, error))
        sys.exit(1)
    lines = [(number, line.rstrip()) for number, line in enumerate(text.splitlines(), start=1)]
    lines = [(number, line) for number, line in lines if line.strip() and not line.lstrip().startswith("#")]
    if not lines:
        print("FAIL %s holds no LEF statements" % path)
        sys.exit(1)
    return lines


def enclosing_block(lines, index):
    for position in range(index, -1, -1):
        words = lines[position][1].split()
        if words[0] in ("PIN", "OBS", "MACRO"):
            return " ".join(words[:2])
        if words[0] == "END" and len(words) == 2 and position != index:
            return None
    return None


def pin_blocks(lines):
    blocks = {}
    order = []
    others = []
    name = None
    for _, line in lines:
        words = line.split()
        if name is None and words[0] == "PIN" and len(words) == 2:
            name = words[1]
            blocks[name] = []
            order.append(name)
        if name is None:
            others.append(line)
        else:
            blocks[name].append(line)
            if words == ["END", name]:
                name = None
    return blocks, order, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    arguments = parser.parse_args()

    reference = read_lines(arguments.reference)
    candidate = read_lines(arguments.candidate)

    matcher = difflib.SequenceMatcher(None, [line for _, line in reference], [line for _, line in candidate],
                                      autojunk=False)
    hunks = [opcode for opcode in matcher.get_opcodes() if opcode[0] != "equal"]
    if not hunks:
        print("PASS %s equals %s (%d statement lines)" % (arguments.candidate, arguments.reference, len(reference)))
        return

    _, ref_start, ref_end, cand_start, cand_end = hunks[0]
    where = enclosing_block(reference, min(ref_start, len(reference) - 1))
    print("FAIL %s differs from %s in %d %s, the first%s:" % (
        arguments.candidate, arguments.reference, len(hunks), "place" if len(hunks) == 1 else "places",
        " in " + where if where else ""))
    for label, path, lines, start, end in (("-", arguments.reference, reference, ref_start, ref_end),
                                           ("+", arguments.candidate, candidate, cand_start, cand_end)):
        for number, line in lines[start:min(end, start + SHOWN_LINES)]:
            print("%s %s:%d: %s" % (label, path, number, line))
        if end - start > SHOWN_LINES:
            print("%s ... %d more lines" % (label, end - start - SHOWN_LINES))

    # A difference of order alone is named, as a hint to its cause. It still fails.
    reference_blocks, reference_order, reference_others = pin_blocks(reference)
    candidate_blocks, candidate_order, candidate_others = pin_blocks(candidate)
    if reference_blocks == candidate_blocks and reference_others == candidate_others:
        expected, found = next(pair for pair in zip(reference_order, candidate_order) if pair[0] != pair[1])
        print("note: all %d PIN blocks and every other statement are equal, but the pins come in another order "
              "(PIN %s stands where the reference has PIN %s)" % (len(reference_blocks), found, expected))
    sys.exit(1)


if __name__ == "__main__":
    main()
