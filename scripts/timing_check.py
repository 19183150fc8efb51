#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

DESIGN = "balta_sau"
SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", re.M)


def fail(message):
    print(f"timing_check: FAIL: {message}")
    sys.exit(1)


def pending_rows(path):
    rows = []
    if not path.is_file():
        fail(f"{path} not found")
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            rows.append((line.split()[0], line.strip()))
    return rows


def listed(key, rows):
    """The first pending row whose NAME:CHECK[:ITEM] covers the key, with * allowed in NAME and ITEM."""
    name, check, item = key.split(":", 2)
    for row_key, row in rows:
        parts = row_key.split(":", 2)
        if len(parts) < 2 or parts[1] != check or not fnmatch.fnmatchcase(name, parts[0]):
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]):
            return row
    return None


def read_summary(text, pattern, name):
    match = re.search(pattern, text, re.M)
    if not match:
        fail(f"no {name} line in the summary report")
    return float(match.group(1))


def read_paths(path):
    if not path.is_file():
        fail(f"{path} not found")
    slacks = [float(value) for value, _ in SLACK.findall(path.read_text())]
    if not slacks:
        fail(f"no path with a slack in {path}")
    return min(slacks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", type=Path, help="folder of the flow's reports")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    arguments = parser.parse_args()

    summary_path = arguments.reports / f"{arguments.stage}_summary.rpt"
    if not summary_path.is_file():
        fail(f"{summary_path} not found")
    summary = summary_path.read_text()

    # FIGURES
    # Slack is in ps. The summary's setup figure stops at 0, so the worst path of each report is read as well.
    # The flow times setup in the functional mode at SS and hold at FF.
    wns = read_summary(summary, r"^wns max (-?[0-9.]+)", "setup")
    hold = read_summary(summary, r"^worst slack min (-?[0-9.]+)", "hold")
    setup_path = read_paths(arguments.reports / f"{arguments.stage}_setup.rpt")
    hold_path = read_paths(arguments.reports / f"{arguments.stage}_hold.rpt")
    results = [
        (f"{DESIGN}:slack:setup/func/SS", min(wns, setup_path) if wns < 0 else setup_path, "setup"),
        (f"{DESIGN}:slack:hold/func/FF", min(hold, hold_path), "hold"),
    ]

    # VERDICT
    rows = pending_rows(arguments.pending)
    failed = False
    for key, slack, kind in results:
        text = f"{kind} slack {slack:+.2f} ps in {arguments.stage}_{kind}.rpt"
        if slack >= 0.0:
            print(f"timing_check: pass {key}: {text}")
            continue
        row = listed(key, rows)
        if row:
            print(f"timing_check: open {key}: {text}, listed: {row}")
        else:
            print(f"timing_check: FAIL {key}: {text}, not listed in {arguments.pending}")
            failed = True
    print("timing_check: FAIL" if failed else "timing_check: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
