#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from concurrent.futures import ProcessPoolExecutor

DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
GROUP_RE = re.compile(r"^(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{$")
SIMPLE_RE = re.compile(r"^(\w+)\s*:\s*\"?([^\";]*)\"?\s*;?$")
COMPLEX_RE = re.compile(r"^(\w+)\s*\((.*)\)\s*;?$", re.S)


def numbers(text):
    return [float(item) for item in re.split(r"[\s,\"\\]+", text) if item]


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LIBERTY READER
# One statement at a time, without comments and line continuations
def statements(path):
    in_comment = False
    pending = ""
    with open_text(path) as handle:
        for line in handle:
            if in_comment:
                if "*/" not in line:
                    continue
                line = line.split("*/", 1)[1]
                in_comment = False
            while "/*" in line:
                head, tail = line.split("/*", 1)
                if "*/" in tail:
                    line = head + tail.split("*/", 1)[1]
                else:
                    line, in_comment = head, True
            line = line.strip()
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            line, pending = pending + line, ""
            if line:
                yield line


# Delay and constraint tables keyed by cell, pins, arc and table name, each a dict from (index_1, index_2)
# to the value there
def read_tables(path):
    templates = {}
    tables = {}
    stack = []
    template = None
    arc = None
    table = None
    for line in statements(path):
        if line.startswith("}"):
            group = stack.pop()[0]
            if group == "lu_table_template":
                template = None
            elif table is not None and group == table["name"]:
                store_table(tables, templates, arc, table)
                table = None
            elif group == "timing":
                arc = None
            continue
        match = GROUP_RE.match(line)
        if match:
            group, name = match.group(1), match.group(2).strip()
            stack.append((group, name))
            if group == "lu_table_template":
                template = templates.setdefault(name, {})
            elif group == "timing":
                cell = next((item[1] for item in stack if item[0] == "cell"), None)
                pin = next((item[1] for item in reversed(stack) if item[0] == "pin"), None)
                arc = {"cell": cell, "pin": pin, "related_pin": "", "timing_type": "combinational",
                       "timing_sense": "", "when": ""}
            elif arc is not None and group in DELAY_TABLES + CONSTRAINT_TABLES:
                table = {"name": group, "template": name}
            continue
        match = SIMPLE_RE.match(line)
        if match:
            key, value = match.group(1), match.group(2).strip()
            if arc is not None and table is None and key in arc:
                arc[key] = value
            continue
        match = COMPLEX_RE.match(line)
        if match:
            key, value = match.group(1), match.group(2)
            if table is not None and key in ("index_1", "index_2", "values"):
                table[key] = numbers(value)
            elif template is not None and key in ("index_1", "index_2"):
                template[key] = numbers(value)
    if stack:
        raise ValueError(f"{path}: {len(stack)} groups left open")
    return tables


def store_table(tables, templates, arc, table):
    template = templates.get(table["template"], {})
    index_1 = table.get("index_1", template.get("index_1", [0.0]))
    index_2 = table.get("index_2", template.get("index_2", [0.0]))
    values = table.get("values", [])
    if len(values) == len(index_1):
        index_2 = [0.0]
    if len(values) != len(index_1) * len(index_2):
        raise ValueError(f"{arc['cell']}/{arc['pin']} {table['name']}: {len(values)} values "
                         f"for {len(index_1)}x{len(index_2)} indices")
    points = {}
    for row, first in enumerate(index_1):
        for column, second in enumerate(index_2):
            points[(round(first, 6), round(second, 6))] = values[row * len(index_2) + column]
    base = (arc["cell"], arc["pin"], arc["related_pin"], arc["timing_type"], arc["timing_sense"], arc["when"],
            table["name"])
    occurrence = 0
    while base + (occurrence,) in tables:
        occurrence += 1
    tables[base + (occurrence,)] = points


def read_corner(paths):
    tables = {}
    for path in paths:
        tables.update(read_tables(path))
    return tables


# RATIO RANGES
def kind_of(key):
    if key[6] in DELAY_TABLES:
        return "delay"
    timing_type = key[3]
    for kind in ("setup", "hold"):
        if timing_type.startswith(kind + "_"):
            return kind
    return None


class Range:
    def __init__(self):
        self.tables = 0
        self.points = 0
        self.skipped = 0
        self.low = None
        self.high = None

    def add(self, ratio, where):
        self.points += 1
        if self.low is None or ratio < self.low[0]:
            self.low = (ratio, where)
        if self.high is None or ratio > self.high[0]:
            self.high = (ratio, where)


def compare(typical, other, floor):
    ranges = {kind: Range() for kind in ("delay", "setup", "hold")}
    for key, points in typical.items():
        kind = kind_of(key)
        if kind is None or key not in other:
            continue
        shared = [point for point in points if point in other[key]]
        if not shared:
            continue
        ranges[kind].tables += 1
        for point in shared:
            base, value = points[point], other[key][point]
            # Small values follow the input ramp more than the cell, and at the 320 ps slew column they
            # swing from negative to three times typical, so they give no ratio
            if base < floor:
                ranges[kind].skipped += 1
                continue
            ranges[kind].add(value / base, f"{key[0]} {key[2]}->{key[1]} {key[6]} at {point[0]:g},{point[1]:g}")
    return ranges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tt", required=True, help="typical Liberty files, space separated")
    parser.add_argument("--ss", required=True, help="slow Liberty files in the same order")
    parser.add_argument("--ff", required=True, help="fast Liberty files in the same order")
    parser.add_argument("--floor", type=float, default=50.0,
                        help="smallest typical value (ps) that a ratio is taken of")
    parser.add_argument("--out", help="ratio table for the timing script")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    corners = {"TT": args.tt.split(), "SS": args.ss.split(), "FF": args.ff.split()}
    for corner, paths in corners.items():
        if not paths:
            sys.exit(f"corner_ratios: FAIL, no {corner} Liberty files")
        for path in paths:
            try:
                open(path, "rb").close()
            except OSError as error:
                sys.exit(f"corner_ratios: FAIL, {corner}: {error}")
    if len({len(paths) for paths in corners.values()}) != 1:
        sys.exit("corner_ratios: FAIL, the corners have different numbers of files")

    try:
        with ProcessPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            tables = dict(zip(corners, pool.map(read_corner, corners.values())))
    except (OSError, ValueError, EOFError) as error:
        sys.exit(f"corner_ratios: FAIL, {error}")
    for corner, found in tables.items():
        if not found:
            sys.exit(f"corner_ratios: FAIL, no delay or constraint table in the {corner} files")

    rows = []
    for corner in ("SS", "FF"):
        ranges = compare(tables["TT"], tables[corner], args.floor)
        for kind, found in ranges.items():
            if found.points == 0:
                sys.exit(f"corner_ratios: FAIL, no {kind} table point of {corner} pairs with TT")
            rows.append((kind, f"{corner}/TT", found))

    print(f"{'kind':<6} {'ratio':<6} {'tables':>7} {'points':>8} {'skipped':>8} {'min':>7} {'max':>7}")
    for kind, ratio, found in rows:
        print(f"{kind:<6} {ratio:<6} {found.tables:>7} {found.points:>8} {found.skipped:>8} "
              f"{found.low[0]:>7.3f} {found.high[0]:>7.3f}")
    print(f"points with a typical value under {args.floor:g} ps are skipped")
    for kind, ratio, found in rows:
        print(f"{kind} {ratio} min {found.low[0]:.3f}: {found.low[1]}")
        print(f"{kind} {ratio} max {found.high[0]:.3f}: {found.high[1]}")

    if args.out:
        with open(args.out, "w") as out:
            for kind, ratio, found in rows:
                out.write(f"{kind} {ratio.split('/')[0]} {found.low[0]:.4f} {found.high[0]:.4f} {found.points}\n")


if __name__ == "__main__":
    main()
