#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.32
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def fail(message):
    print(f"LAYOUT FAIL: {message}")
    sys.exit(1)


def read_lefs(paths):
    masters = {}
    name = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" or (words[0] == "SITE" and name is None):
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    design = {"dbu": None, "rows": [], "components": []}
    section = None
    statement = ""
    with opener(path, "rt") as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                elif words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "ROW":
                    design["rows"].append(words)
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                section = None
                continue
            statement += " " + stripped
            if stripped.endswith(";"):
                parts = statement.split()
                if parts and parts[0] == "-":
                    design["components"].append((parts[1], parts[2]))
                statement = ""
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    limit = None
    with open(args.settings) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+max_utilization\s+([0-9.]+)\s*$", line)
            if match:
                limit = float(match.group(1))
    if limit is None:
        fail(f"no max_utilization in {args.settings}")

    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    if not design["dbu"]:
        fail(f"no UNITS in {args.def_file}")
    if not design["rows"] or not design["components"]:
        fail(f"no rows or no components in {args.def_file}")

    # CORE
    # Rows are cut around the macros, so the core is the box that holds every row.
    dbu = design["dbu"]
    boxes = []
    for words in design["rows"]:
        site = masters.get(words[2])
        x, y = int(words[3]), int(words[4])
        count_x, step_x = int(words[7]), int(words[11])
        height = round(site["size"][1] * dbu) if site and site["size"] else None
        if height is None:
            fail(f"row site {words[2]} is in no LEF given")
        boxes.append((x, y, x + count_x * step_x, y + height))
    core_width = (max(box[2] for box in boxes) - min(box[0] for box in boxes)) / dbu
    core_height = (max(box[3] for box in boxes) - min(box[1] for box in boxes)) / dbu
    core_area = core_width * core_height

    # INSTANCES AND AREA
    area = Counter()
    flavours = Counter()
    counts = Counter()
    for name, master in design["components"]:
        info = masters.get(master)
        if info is None or info["size"] is None:
            fail(f"master {master} of {name} is in no LEF given")
        kind = info["class"]
        if kind.startswith("CORE SPACER"):
            counts["filler"] += 1
            continue
        width, height = info["size"]
        if kind.startswith("BLOCK"):
            group = "macros"
        elif kind.startswith("CORE WELLTAP") or master.startswith("TAPCELL"):
            group = "taps"
        else:
            group = "cells"
        area[group] += width * height
        counts[group] += 1
        if group != "macros":
            match = FLAVOUR.search(master)
            if not match:
                fail(f"master {master} has no threshold flavour in its name")
            flavours[match.group(1)] += 1

    instances = counts["cells"] + counts["taps"]
    slvt_share = flavours["SL"] / instances
    utilization = (area["cells"] + area["taps"] + area["macros"]) / core_area

    # FIGURES
    print(f"core {core_width:.3f} x {core_height:.3f} um, {core_area:.1f} um2")
    print(f"{'group':8} {'instances':>10} {'area um2':>12}")
    for group in ("cells", "taps", "macros"):
        print(f"{group:8} {counts[group]:10d} {area[group]:12.1f}")
    print(f"{'fillers':8} {counts['filler']:10d} {'-':>12}")
    print(f"threshold flavours of {instances} standard cells and taps: "
          + ", ".join(f"{flavour}VT {flavours[flavour]}" for flavour in ("L", "R", "SL")))

    verdict = 0
    for label, value, limit in (("SLVT share", slvt_share, SLVT_LIMIT), ("utilization", utilization, limit)):
        result = "PASS" if value <= limit else "FAIL"
        verdict |= result == "FAIL"
        print(f"LAYOUT {result}: {label} {100 * value:.1f}% (limit {100 * limit:.0f}%)")
    sys.exit(verdict)


if __name__ == "__main__":
    main()
