#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"route_check: FAIL: {message}")
    sys.exit(1)


def router_violations(path):
    # The router's violation report lists one marker a line starting with "violation type"
    return sum(1 for line in path.read_text().splitlines() if line.lstrip().startswith("violation type"))


def unrouted_nets(path):
    """Signal nets of two or more pins that carry no wire in the routed DEF."""
    nets = 0
    unrouted = []
    in_nets = False
    ended = False
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not in_nets:
                if stripped.startswith("NETS "):
                    in_nets = True
                continue
            if stripped.startswith("END NETS"):
                ended = True
                break
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if not text.startswith("- "):
                continue
            nets += 1
            if re.search(r"\+\s*USE\s+(POWER|GROUND)", text):
                continue
            pins = CONNECTION.findall(text.split("+", 1)[0])
            if len(pins) >= 2 and not re.search(r"\+\s*ROUTED\b", text):
                unrouted.append(text.split()[1])
    if not ended or nets == 0:
        fail(f"no complete NETS section in {path}")
    return nets, unrouted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("drc", type=Path, help="route_drc.rpt of the router")
    parser.add_argument("def_file", type=Path, help="route.def of the route stage")
    arguments = parser.parse_args()

    for path in (arguments.drc, arguments.def_file):
        if not path.is_file():
            fail(f"{path} not found")

    markers = router_violations(arguments.drc)
    nets, unrouted = unrouted_nets(arguments.def_file)

    # VERDICT
    failed = False
    if markers:
        print(f"route_check: FAIL route_drc: {markers} router violations in {arguments.drc}")
        failed = True
    else:
        print("route_check: pass route_drc: no router violations")
    if unrouted:
        print(f"route_check: FAIL unrouted: {len(unrouted)} of {nets} nets have no wires, such as "
              + ", ".join(unrouted[:5]))
        failed = True
    else:
        print(f"route_check: pass unrouted: every net of {nets} with two or more pins is routed")
    print("route_check: FAIL" if failed else "route_check: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
