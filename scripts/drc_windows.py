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


parser = argparse.ArgumentParser()
parser.add_argument("--columns", type=int, required=True)
parser.add_argument("--rows", type=int, required=True)
parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds")
args = parser.parse_args()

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
