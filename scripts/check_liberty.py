#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import defaultdict
from pathlib import Path

# Checks are read at zero slew, which is a point of every table. Delays are read at the port's load,
# which falls between two points of the load axis, and the straight line between them was up to 1 ps
# off on layout 2. Mixing up corners moves the arcs by 30 ps and more.
TOLERANCE_PS = 2.0

TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))')
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.complex, self.groups = {}, defaultdict(list), []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL).replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable text at offset {position}")
            return
        position = match.end()
        quoted, mark, word = match.groups()
        yield ("string", quoted) if quoted is not None else (("mark", mark) if mark else ("word", word))


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ValueError("unexpected end of file")
        token = stream[index]
        index += 1
        if expected and token != ("mark", expected):
            raise ValueError(f"expected {expected!r}, found {token[1]!r} at token {index}")
        return token

    def group_body(group):
        while True:
            kind, name = take()
            if (kind, name) == ("mark", "}"):
                return group
            following = take()
            if following == ("mark", ":"):
                group.attributes[name] = take()[1]
                take(";")
            elif following == ("mark", "("):
                args = []
                while (token := take()) != ("mark", ")"):
                    if token != ("mark", ","):
                        args.append(token[1])
                after = take()
                if after == ("mark", "{"):
                    group.groups.append(group_body(Group(name, args)))
                elif after == ("mark", ";"):
                    group.complex[name].append(args)
                else:
                    raise ValueError(f"unexpected {after[1]!r} after {name}")
            else:
                raise ValueError(f"unexpected {following[1]!r} after {name}")

    kind, name = take()
    take("(")
    args = []
    while (token := take()) != ("mark", ")"):
        args.append(token[1])
    take("{")
    return group_body(Group(name, args))


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(axis, value):
    """Index of the lower point and the weight of the upper one; beyond the ends the line runs on."""
    if len(axis) == 1:
        return 0, 0.0
    lower = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return lower, (value - axis[lower]) / (axis[lower + 1] - axis[lower])


def table_value(table, templates, point):
    template = templates[table.args[0]] if table.args and table.args[0] in templates else None
    rows = [numbers(row) for row in table.complex["values"][0]]
    if template is None:
        if len(rows) == 1 and len(rows[0]) == 1:
            return rows[0][0]
        raise ValueError(f"table on unknown template {table.args}")
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable:
            index = table.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
            axes.append((numbers(index[0][0]), point[variable]))
    if len(axes) == 1:
        rows = [[value for row in rows for value in row]]
        axes = [([0.0], 0.0)] + axes
    (first_axis, first), (second_axis, second) = axes
    i, u = interpolate(first_axis, first)
    j, v = interpolate(second_axis, second)
    at = lambda a, b: rows[min(a, len(rows) - 1)][min(b, len(rows[0]) - 1)]
    return ((1 - u) * (1 - v) * at(i, j) + u * (1 - v) * at(i + 1, j)
            + (1 - u) * v * at(i, j + 1) + u * v * at(i + 1, j + 1))


def liberty_arcs(library, timer_loads):
    """{(port, clock, kind, edge): ps} at zero clock and data slew, the outputs at the timer's load."""
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the library, expected one")
    pins = [pin for bus in cells[0].find("bus") for pin in bus.find("pin")] + cells[0].find("pin")
    arcs = {}
    for pin in pins:
        name = pin.args[0]
        delays = defaultdict(list)
        for timing in pin.find("timing"):
            clock = timing.attributes.get("related_pin")
            kind = timing.attributes.get("timing_type")
            if kind in CHECKS:
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                for edge in ("rise", "fall"):
                    for table in timing.find(f"{edge}_constraint"):
                        arcs[(name, clock, CHECKS[kind], edge)] = table_value(table, templates, point)
            elif kind == "rising_edge":
                for edge in ("rise", "fall"):
                    load = timer_loads.get(name)
                    for table in timing.find(f"cell_{edge}"):
                        if load is None:
                            arcs[(name, clock, "late", edge)] = float("nan")
                            continue
                        point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
                        delays[(clock, edge)].append(table_value(table, templates, point))
        # Each output has an early and a late arc; the smaller delay is the early one.
        for (clock, edge), values in delays.items():
            arcs[(name, clock, "early", edge)] = min(values)
            arcs[(name, clock, "late", edge)] = max(values)
    return arcs


def read_timer(path):
    figures, loads = {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            port, clock, kind, edge, value = fields[:5]
            if kind not in ("setup", "hold", "early", "late") or edge not in ("rise", "fall"):
                raise ValueError(kind)
            figures[(port, clock, kind, edge)] = float(value)
            if kind in ("early", "late"):
                loads[port] = float(fields[5])
        except (ValueError, IndexError):
            sys.exit(f"check_liberty: FAIL: {path}:{number}: unparsed line {line!r}")
    if not figures:
        sys.exit(f"check_liberty: FAIL: no port figures in {path}")
    return figures, loads


def read_known(path):
    """[(port pattern, kind, least, most)]; least and most are None where the arc is not compared."""
    known = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        try:
            pattern, kind, least, most = fields
            if kind not in ("setup", "hold", "early", "late"):
                raise ValueError(kind)
            bounds = (None, None) if (least, most) == ("any", "any") else (float(least), float(most))
        except ValueError:
            sys.exit(f"check_liberty: FAIL: {path}:{number}: unparsed line {line!r}")
        known.append((pattern, kind, *bounds))
    return known


def match_known(known, port, kind):
    # Only "*" is a wildcard, so that bus bits name themselves
    for entry in known:
        if entry[1] == kind and re.fullmatch(re.escape(entry[0]).replace(r"\*", ".*"), port):
            return entry
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", type=Path, help="timing view of one corner")
    parser.add_argument("timer", type=Path, help="port figures of the timer at the same corner")
    parser.add_argument("--known", type=Path, help="arcs that differ for a known reason, with their bounds")
    arguments = parser.parse_args()

    for path in (arguments.liberty, arguments.timer, arguments.known):
        if path and not path.is_file():
            sys.exit(f"check_liberty: FAIL: {path} not found")
    figures, loads = read_timer(arguments.timer)
    known = read_known(arguments.known) if arguments.known else []
    try:
        arcs = liberty_arcs(parse(arguments.liberty.read_text()), loads)
    except (ValueError, KeyError, IndexError) as error:
        sys.exit(f"check_liberty: FAIL: {arguments.liberty}: {error}")

    # COMPARISON
    faults, notes = [], []
    used = set()
    skipped = 0
    worst = defaultdict(float)
    for key in sorted(set(figures) | set(arcs)):
        port, clock, kind, edge = key
        entry = match_known(known, port, kind)
        if entry:
            used.add(entry)
        if entry and entry[2] is None:
            skipped += 1
            continue
        if key not in arcs:
            faults.append(f"{port} {kind} {edge} against {clock}: no arc in the view, timer {figures[key]:.2f} ps")
            continue
        if key not in figures:
            faults.append(f"{port} {kind} {edge} against {clock}: view {arcs[key]:.2f} ps, not timed")
            continue
        difference = arcs[key] - figures[key]
        text = (f"{port} {kind} {edge} against {clock}: view {arcs[key]:.2f} ps, "
                f"timer {figures[key]:.2f} ps, off by {difference:+.2f}")
        if entry:
            if entry[2] - TOLERANCE_PS <= difference <= entry[3] + TOLERANCE_PS:
                notes.append(text)
            else:
                faults.append(text)
            continue
        if abs(difference) > TOLERANCE_PS:
            faults.append(text)
        if abs(difference) >= abs(worst[kind]):
            worst[kind] = difference
    for entry in known:
        if entry not in used:
            faults.append(f"known entry {entry[0]} {entry[1]} matches no arc")

    # VERDICT
    counts = defaultdict(int)
    for _, _, kind, _ in arcs:
        counts[kind] += 1
    name = arguments.liberty.name
    print(f"check_liberty: {name}: " + ", ".join(
        f"{kind} {counts[kind]} arcs, worst {worst[kind]:+.2f} ps" for kind in ("setup", "hold", "late", "early")))
    print(f"check_liberty: {name}: {len(notes)} arcs within their known bounds, {skipped} not compared")
    for note in notes:
        print(f"check_liberty: known {note}")
    for fault in faults[:40]:
        print(f"check_liberty: FAIL {fault}")
    if len(faults) > 40:
        print(f"check_liberty: ... {len(faults) - 40} more")
    print(f"check_liberty: {name}: FAIL, {len(faults)} faults" if faults else f"check_liberty: {name}: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
