#!/usr/bin/env python3
import argparse
import glob
import sys

import klayout.db as db


def window_of(path, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
    boxes = sorted((box for box in boxes if not box.empty()), key=lambda box: box.width() * box.height())
    if not boxes:
        raise SystemExit(f"drc_windows: {path} holds no shapes")
    die = boxes[-1]
    # The clipped layers hold the window with its halo; the median box is one of them
    center = boxes[len(boxes) // 2].center()
    return (int((center.x - die.left) // (die.width() / columns)),
            int((center.y - die.bottom) // (die.height() / rows)))


# COMPONENTS OF A DEF
def components(path):
    units = die = None
    placed = {}
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"] and "(" in words:
                at = words.index("(")
                placed[words[1]] = (words[2], int(words[at + 1]), int(words[at + 2]))
    if units is None or die is None or not placed:
        sys.exit(f"drc_windows: no units, die area or components in {path}")
    return die, placed


parser = argparse.ArgumentParser()
parser.add_argument("--columns", type=int, required=True)
parser.add_argument("--rows", type=int, required=True)
parser.add_argument("--def", dest="layout", help="with --base-def: count the cells of this layout that the base "
                    "lacks, and those among them that lie in a covered window")
parser.add_argument("--base-def", help="the layout that an ECO started from")
parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds")
args = parser.parse_args()
if bool(args.layout) != bool(args.base_def):
    sys.exit("drc_windows: --def and --base-def go together")

covered = set()
for run in args.runs:
    paths = sorted(glob.glob(f"{run}/drc/window*.gds"))
    if not paths:
        sys.exit(f"drc_windows: no windows in {run}/drc")
    windows = {window_of(path, args.columns, args.rows) for path in paths}
    if len(windows) != len(paths):
        sys.exit(f"drc_windows: {run}: {len(paths)} windows map to {len(windows)} grid cells")
    print(f"{run}: {len(windows)} windows")
    covered |= windows
print(f"covered: {len(covered)} of {args.columns * args.rows} windows")

if args.layout:
    die, placed = components(args.layout)
    _, base = components(args.base_def)
    width = (die[2] - die[0]) / args.columns
    height = (die[3] - die[1]) / args.rows
    added = {name: (int((x - die[0]) // width), int((y - die[1]) // height))
             for name, (master, x, y) in placed.items()
             if name not in base and not master.startswith(("FILLER", "TAPCELL", "DECAP"))}
    if not added:
        sys.exit(f"drc_windows: {args.layout} has no cell that {args.base_def} lacks")
    inside = sorted(name for name, cell in added.items() if cell in covered)
    cells = set(added.values())
    print(f"added cells: {len(inside)} of {len(added)} in covered windows; "
          f"{len(cells & covered)} of the {len(cells)} windows that hold them covered")
    for cell in sorted(cells - covered):
        print(f"not covered: window column {cell[0]} row {cell[1]}, "
              f"{sum(1 for value in added.values() if value == cell)} added cells")
