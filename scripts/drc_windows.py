"""Which windows of the die a set of sign-off DRC runs drew, and the share of the core they cover.

The DRC reports do not name their windows, so each window is placed from the clip that the run
keeps beside its report: the clip holds the whole die's outline and top metal, but its lower
layers only inside the window and a small halo, so the centre of those layers' boxes names the
window. Run with a Python that has the klayout module.
"""

import argparse
import glob
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0


def grid_of(die):
    """Sign-off checks windows of 10 um: as many columns and rows as the die needs."""
    return math.ceil(die.width() / WINDOW_UM - 1e-9), math.ceil(die.height() / WINDOW_UM - 1e-9)


# A layer's shapes stand inside the drawn window and its halo, so each layer's box votes, by its
# area, for every window that holds it with this margin. Over a register file the lower layers
# keep to the rows beside it, where their boxes are small and can lie in the next window.
VOTE_MARGIN_UM = 3.0


def window_of(path, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    if columns is None or rows is None:
        columns, rows = grid_of(die)
    width = die.width() / columns
    height = die.height() / rows
    boxes = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() < 2 * width and box.height() < 2 * height:
            boxes.append(box)
    if len(boxes) < 3:
        raise ValueError("%s: too few layers confined to one window" % path)
    votes = {}
    for box in boxes:
        for column in range(max(0, int((box.left - VOTE_MARGIN_UM) // width)),
                            min(columns, int((box.right + VOTE_MARGIN_UM) // width) + 1)):
            for row in range(max(0, int((box.bottom - VOTE_MARGIN_UM) // height)),
                             min(rows, int((box.top + VOTE_MARGIN_UM) // height) + 1)):
                window = db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
                if box.inside(window.enlarged(VOTE_MARGIN_UM, VOTE_MARGIN_UM)):
                    votes[(column, row)] = votes.get((column, row), 0.0) + box.area()
    ranked = sorted(votes.items(), key=lambda item: -item[1])
    if not ranked or (len(ranked) > 1 and ranked[0][1] == ranked[1][1]):
        raise ValueError("%s: no single window holds most of its layers" % path)
    column, row = ranked[0][0]
    box = db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
    return (column, row), box, die


def read_changes(path):
    changes = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 6:
                    sys.exit("%s:%d: cannot read %r" % (path, number, line.strip()))
                try:
                    changes.append((words[0], words[1], db.DBox(*(float(word) for word in words[2:]))))
                except ValueError:
                    sys.exit("%s:%d: cannot read %r" % (path, number, line.strip()))
    except OSError as error:
        sys.exit("cannot read %s: %s" % (path, error))
    if not changes:
        sys.exit("%s lists no change" % path)
    return changes


def cover_changes(changes, seen, die, columns, rows):
    """Each window that holds a changed cell or wire, and whether a draw covered it."""
    width = die.width() / columns
    height = die.height() / rows
    holders = {}
    for kind, name, box in changes:
        for column in range(int(box.left // width), int(box.right // width) + 1):
            for row in range(int(box.bottom // height), int(box.top // height) + 1):
                named = "%s %s" % (kind, name)
                if named not in holders.setdefault((column, row), []):
                    holders[(column, row)].append(named)
    missed = 0
    for key in sorted(holders):
        drawn = key in seen
        missed += not drawn
        print("%-4s window %2d,%-2d holds %d changes: %s" % ("ok" if drawn else "FAIL", key[0], key[1],
                                                         len(holders[key]), ", ".join(holders[key])))
    print("windows holding a change %d, drawn %d" % (len(holders), len(holders) - missed))
    return missed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--columns", type=int, help="columns of windows; by default as many 10 um windows as the die needs")
    parser.add_argument("--rows", type=int, help="rows of windows; by default as for the columns")
    parser.add_argument("--core", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        default=(4.32, 4.32, 132.84, 112.32), help="the core, by default release 2.0's")
    parser.add_argument("--changes", help="places that the draws must cover, a line each: KIND NAME X0 Y0 X1 Y1 (um)")
    parser.add_argument("--undrawn", action="store_true", help="list each window that no run drew, with its place")
    parser.add_argument("--map", help="write each run's windows to this file, a line each: RUN COLUMN,ROW X0 Y0 X1 Y1 (um)")
    args = parser.parse_args()
    changes = read_changes(args.changes) if args.changes else []

    core = db.DBox(*args.core)
    seen = {}
    die = None
    drawn = []
    print("%-40s %8s %8s %12s" % ("run", "windows", "new", "core so far"))
    for run in args.runs:
        clips = sorted(glob.glob(os.path.join(run, "window*.gds")))
        if not clips:
            sys.exit("%s: no window clips" % run)
        windows = {}
        for clip in clips:
            key, box, die = window_of(clip, args.columns, args.rows)
            if args.columns is None or args.rows is None:
                args.columns, args.rows = grid_of(die)
            if key in windows:
                sys.exit("%s and %s fall in one window %s" % (windows[key][0], clip, key))
            windows[key] = (clip, box)
        for key in sorted(windows):
            box = windows[key][1]
            drawn.append("%s %d,%d %.2f %.2f %.2f %.2f" % (run.rstrip("/"), key[0], key[1], box.left, box.bottom,
                                                           box.right, box.top))
        new = [key for key in windows if key not in seen]
        for key in new:
            seen[key] = windows[key][1]
        covered = sum((box & core).area() for box in seen.values() if not (box & core).empty())
        print("%-40s %8d %8d %11.1f%%" % (run, len(windows), len(new), 100.0 * covered / core.area()))
    print("windows drawn %d of %d" % (len(seen), args.columns * args.rows))
    if args.map:
        with open(args.map, "w") as handle:
            handle.write("# DRC windows that each sign-off run drew, written by scripts/drc_windows.py --map\n")
            handle.write("# run column,row x0 y0 x1 y1 (um); a window of no line was drawn by none of the runs\n")
            handle.write("# die %d columns x %d rows, %.3f x %.3f um\n" % (args.columns, args.rows, die.width(), die.height()))
            handle.write("\n".join(drawn) + "\n")
    if args.undrawn:
        width = die.width() / args.columns
        height = die.height() / args.rows
        for row in range(args.rows):
            for column in range(args.columns):
                if (column, row) in seen:
                    continue
                box = db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
                inside = box & core
                share = 0.0 if inside.empty() else 100.0 * inside.area() / box.area()
                print("undrawn window %d,%d at %.2f %.2f %.2f %.2f um, %.0f%% of it in the core"
                      % (column, row, box.left, box.bottom, box.right, box.top, share))
    if changes:
        missed = cover_changes(changes, seen, die, args.columns, args.rows)
        if missed:
            sys.exit("FAIL %d windows that hold a change were not drawn" % missed)


if __name__ == "__main__":
    main()
