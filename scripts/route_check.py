#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_figure(text, pattern, name):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        sys.exit(f"route_check: FAIL: no {name} line in the summary report")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary", type=Path, help="route_summary.rpt of the route stage")
    parser.add_argument("drc", type=Path, help="route_drc.rpt of the router")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    arguments = parser.parse_args()

    for path in (arguments.summary, arguments.drc):
        if not path.is_file():
            sys.exit(f"route_check: FAIL: {path} not found")
    summary = arguments.summary.read_text()

    # FIGURES
    # Slack is in ps; the router's violation report lists one marker a line starting with "violation type".
    setup = read_figure(summary, r"^wns max (-?[0-9.]+)", "setup")
    hold = read_figure(summary, r"^worst slack min (-?[0-9.]+)", "hold")
    markers = sum(1 for line in arguments.drc.read_text().splitlines() if line.startswith("violation type"))

    # VERDICT
    listed = pending_keys(arguments.pending)
    results = [
        ("route_setup", setup < 0.0, f"setup WNS {setup:.2f} ps at SS"),
        ("route_hold", hold < 0.0, f"hold slack {hold:.2f} ps at FF"),
        ("route_drc", markers > 0, f"{markers} router violations"),
    ]
    failed = False
    for key, missed, text in results:
        if not missed:
            print(f"route_check: pass {key}: {text}")
        elif key in listed:
            print(f"route_check: open {key}: {text} (listed in {arguments.pending})")
        else:
            print(f"route_check: FAIL {key}: {text}")
            failed = True
    print("route_check: FAIL" if failed else "route_check: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
