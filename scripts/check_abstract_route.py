#!/usr/bin/env python3
import argparse
import re
import sys
from collections import namedtuple
from pathlib import Path

COUNTS = ("nets", "routed", "joined", "clear", "reached", "obstruction_faults", "violations")
FIGURES = ("wire_length", "route_seconds", "session_seconds")
LISTED_FAULTS = 20
Net = namedtuple("Net", "name layer routed joined faults reached length")


def fail(name, reason):
    print(f"abstract_route: FAIL {reason}")
    print(f"abstract_route: {name}: FAIL")
    sys.exit(1)


def read_figures(path, name):
    figures = {}
    nets = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "net":
                net, layer, routed, joined, faults, reached, length = fields[1:8]
                nets.append(Net(net, layer, int(routed), int(joined), int(faults), int(reached), float(length)))
            elif fields[0] in COUNTS:
                figures[fields[0]] = int(fields[1])
            elif fields[0] in FIGURES:
                figures[fields[0]] = float(fields[1])
            elif fields[0] in ("top", "layers", "threads"):
                figures[fields[0]] = fields[1]
            elif fields[0] == "die":
                figures["die"] = (float(fields[1]), float(fields[2]))
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError):
            fail(name, f"{path}:{number}: unparsed line {line!r}")
    missing = [key for key in ("top", "die", "layers", "threads") + COUNTS + FIGURES if key not in figures]
    if missing:
        fail(name, f"{path} has no {', '.join(missing)}")
    return figures, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trial", type=Path, help="folder of the routing trial")
    parser.add_argument("--log", type=Path, required=True, help="router log of the trial")
    parser.add_argument("--status", type=int, required=True, help="exit status of the router")
    parser.add_argument("--lef", type=Path, required=True, help="abstract under trial")
    arguments = parser.parse_args()
    name = arguments.lef.name

    # ROUTER RUN
    if not arguments.log.is_file():
        fail(name, f"{arguments.log} not found")
    errors = [line for line in arguments.log.read_text().splitlines() if re.match(r"\[ERROR|Error:", line)]
    if arguments.status != 0:
        fail(name, f"router exited with status {arguments.status}" + (f": {errors[0]}" if errors else ""))
    if errors:
        fail(name, f"router error: {errors[0]}")
    for path in (arguments.trial / "figures.tsv", arguments.trial / "drc.rpt"):
        if not path.is_file():
            fail(name, f"{path} not found")
    figures, nets = read_figures(arguments.trial / "figures.tsv", name)
    report_violations = len(re.findall(r"^\s*violation type:", (arguments.trial / "drc.rpt").read_text(), re.MULTILINE))

    # FIGURES
    width, height = figures["die"]
    print(f"abstract_route: {figures['top']} in a die of {width:.3f} x {height:.3f} um, layers {figures['layers']}, "
          f"{figures['threads']} threads")
    print(f"abstract_route: {figures['nets']} nets, {figures['routed']} routed, {figures['joined']} joined to "
          f"their pin, {figures['clear']} clear of obstructions, {figures['reached']} pins reached")
    print(f"abstract_route: {figures['violations']} router violations, {report_violations} in the report, "
          f"{figures['obstruction_faults']} obstruction faults, wire length {figures['wire_length']:.1f} um")
    print(f"abstract_route: route {figures['route_seconds']:.1f} s, session {figures['session_seconds']:.1f} s")

    # VERDICT
    faults = []
    if figures["nets"] == 0 or len(nets) != figures["nets"]:
        faults.append(f"{len(nets)} net rows for {figures['nets']} nets")
    if figures["violations"] != 0:
        faults.append(f"{figures['violations']} router violations")
    if report_violations:
        faults.append(f"{report_violations} violations in {arguments.trial / 'drc.rpt'}")
    counted = {
        "routed": sum(net.routed for net in nets),
        "joined": sum(net.joined for net in nets),
        "clear": sum(1 for net in nets if net.routed and not net.faults),
        "reached": sum(net.reached for net in nets),
        "obstruction_faults": sum(net.faults for net in nets),
    }
    for key, value in counted.items():
        if value != figures[key]:
            faults.append(f"{key} is {figures[key]}, the net rows give {value}")
    for net in nets:
        if not net.routed:
            faults.append(f"net {net.name} ({net.layer}) not routed")
        elif not net.joined:
            faults.append(f"net {net.name} ({net.layer}) does not reach its pin")
        elif net.faults:
            shapes = "shape" if net.faults == 1 else "shapes"
            faults.append(f"net {net.name} ({net.layer}) has {net.faults} wire {shapes} within spacing of an obstruction")
        elif not net.reached:
            faults.append(f"net {net.name} ({net.layer}) not reached")
    for fault in faults[:LISTED_FAULTS]:
        print(f"abstract_route: FAIL {fault}")
    if len(faults) > LISTED_FAULTS:
        print(f"abstract_route: ... {len(faults) - LISTED_FAULTS} more")
    print(f"abstract_route: {name}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
