#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# CHECKS
# Each row names the log that make signoff keeps for it, the lines that must all be there for a pass and the
# line that marks a failure. A row passes only with every pass line, no failure line and exit status 0.
ROWS = [
    ("layout", "layout", "layout to GDS with the ECO stage, hand-off views",
     [r"^LAYOUT BUILT: .*final\.gds"], r"^LAYOUT NOT BUILT"),
    ("signoff", "signoff", "sign-off run, every check", None, None),
    ("clock_check", "clock_check", "vclk insertion delay and skew at SS, TT, FF",
     [r"^clock_report: PASS", r"^SS\s+\d+", r"^TT\s+\d+", r"^FF\s+\d+"], r"^clock_report: (FAIL|\S+ (insertion|skew))"),
    ("power_ratios", "power", "idle and quarter-load power ratios",
     [r"^POWER PASS: idle ", r"^POWER PASS: quarter "], r"^POWER FAIL"),
    ("macro_enables", "power", "macro enables, idle, quarter and full load",
     [r"^MACRO ENABLES PASS: idle,", r"^MACRO ENABLES PASS: quarter,", r"^MACRO ENABLES PASS: workload,"],
     r"^MACRO ENABLES FAIL"),
    ("layout_figures", "layout_figures", "SLVT share and utilization",
     [r"^LAYOUT PASS: SLVT share ", r"^LAYOUT PASS: utilization "], r"^LAYOUT FAIL"),
    ("scan_shift", "scan_shift", "scan shift through all 16 chains",
     [r"^SCAN PASS: 16 chains"], r"SCAN FAIL"),
    ("scan_enable_proof", "scan_enable_proof", "SE of every scan flop from scan_en, func and bist",
     [r"^SCAN ENABLE PROOF PASS: \d+ scan flops"], r"SCAN ENABLE PROOF FAIL"),
    ("netlist_sim", "netlist_sim", "BIST on the final netlist",
     [r"^NETLIST SIM PASS: .*\+test=bist .* on \S*final\.v"], r"NETLIST SIM FAIL"),
    ("xcheck", "xcheck", "four-state reset check, RTL",
     [r"^XCHECK PASS"], r"XCHECK FAIL"),
    ("xcheck_netlist", "xcheck_netlist", "four-state reset check, final netlist",
     [r"^XCHECK PASS"], r"XCHECK FAIL"),
    ("equiv", "equiv", "equivalence of the routed netlist and the RTL",
     [r"^equiv: PASS: equivalent, final\.v"], r"^equiv: FAIL"),
    ("views_check", "views_check", "hand-off views against the routed layout",
     [r"^check_lef: PASS", r"^check_liberty: \S+_ss\.lib: PASS", r"^check_liberty: \S+_tt\.lib: PASS",
      r"^check_liberty: \S+_ff\.lib: PASS", r"^views_check: \S+_func\.sdc: PASS",
      r"^views_check: \S+_shift\.sdc: PASS", r"^views_check: \S+_bist\.sdc: PASS"],
     r"(^check_lef: FAIL|^check_liberty: .*FAIL|^views_check: .*FAIL)"),
]

# The ECO's table has the same rows on the ECO layout
ECO_WHAT = {
    "layout": "release 1.0.1 and the ECO layout to GDS, views",
    "signoff": "sign-off run of the ECO, every check",
    "netlist_sim": "BIST on the ECO netlist",
    "xcheck": "four-state reset check, patched RTL",
    "xcheck_netlist": "four-state reset check, ECO netlist",
    "equiv": "equivalence of the ECO netlist and patched RTL",
    "views_check": "hand-off views against the ECO layout",
}
ECO_ROWS = [(name, log_name, ECO_WHAT.get(name, what), passes, failure)
            for name, log_name, what, passes, failure in ROWS]

# Figures quoted beside a pass
FIGURES = {
    "clock_check": r"^(SS|TT|FF)\s+\d+\s+\S+\s+\S+\s+(\S+)\s+(\S+)",
    "power_ratios": r"^POWER PASS: (\w+) standard-cell power is (\S+) of full load",
    "layout_figures": r"^LAYOUT PASS: (SLVT share|utilization) (\S+)",
    "macro_enables": r"^MACRO ENABLES PASS: (\w+), (\d+) macros",
}


def read_status(path):
    if not path.is_file():
        return None, None
    match = re.fullmatch(r"exit (\d+) seconds (\d+)", path.read_text().strip())
    if not match:
        return None, None
    return int(match.group(1)), int(match.group(2))


def last_line(lines):
    lines = [line for line in lines if line.strip()]
    return lines[-1].strip()[:90] if lines else "empty log"


def figures(name, lines):
    pattern = FIGURES.get(name)
    if not pattern:
        return ""
    found = [re.match(pattern, line) for line in lines]
    found = [match for match in found if match]
    if name == "clock_check":
        return ", ".join(f"{m.group(1)} {m.group(2)}/{m.group(3)} ps" for m in found) + " (insertion/skew)"
    if name == "macro_enables":
        return ", ".join(m.group(1) for m in found) + f" windows, {found[0].group(2)} macros" if found else ""
    return ", ".join(f"{m.group(1)} {m.group(2)}" for m in found)


def judge_signoff(log, status):
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line.strip() for line in lines if re.match(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b", line)]
    if not verdicts:
        checks = [line.split()[1] for line in lines if re.match(r"^(PASS|FAIL|OPEN|N/A)\s+\S+", line)]
        after = f" after {len(checks)} checks, last {checks[-1]}" if checks else ""
        return "FAIL", f"could not run: no verdict line{after}"
    verdict = verdicts[-1]
    if status is not None and (status == 0) != verdict.startswith(("SIGNOFF PASS", "SIGNOFF OPEN", "SIGNOFF PARTIAL")):
        return "FAIL", f"could not run: exit {status} beside '{verdict[:60]}'"
    if verdict.startswith("SIGNOFF PASS"):
        return "PASS", verdict[:90]
    return "FAIL", verdict[:110]


def judge(name, log, status, passes, failure):
    lines = log.read_text(errors="replace").splitlines()
    failed = [line.strip() for line in lines if re.search(failure, line)]
    if failed:
        return "FAIL", failed[0][:110]
    missing = [pattern for pattern in passes if not any(re.search(pattern, line) for line in lines)]
    if status != 0:
        return "FAIL", f"could not run: exit {status}, last line '{last_line(lines)}'"
    if missing:
        return "FAIL", f"could not run: no line {missing[0]!r}"
    passed = [line.strip() for line in lines if re.search(passes[-1], line)]
    return "PASS", figures(name, lines) or passed[-1][:90]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log_dir", type=Path)
    parser.add_argument("--signoff-log", type=Path, help="judge this sign-off log instead of LOG_DIR/signoff.log")
    parser.add_argument("--eco", action="store_true", help="the rows of make signoff_eco")
    arguments = parser.parse_args()

    results = []
    for name, log_name, what, passes, failure in ECO_ROWS if arguments.eco else ROWS:
        log = arguments.log_dir / f"{log_name}.log"
        status, seconds = read_status(arguments.log_dir / f"{log_name}.status")
        if name == "signoff" and arguments.signoff_log:
            log, status, seconds = arguments.signoff_log, None, None
        if not log.is_file():
            results.append((name, what, "FAIL", f"could not run: no log {log}", seconds))
        elif name == "signoff":
            results.append((name, what, *judge_signoff(log, status), seconds))
        elif status is None:
            results.append((name, what, "FAIL", "could not run: no exit status", seconds))
        else:
            results.append((name, what, *judge(name, log, status, passes, failure), seconds))

    # TABLE
    print(f"{'check':17} {'what':49} {'verdict':7} {'s':>5}  result")
    for name, what, verdict, detail, seconds in results:
        print(f"{name:17} {what:49} {verdict:7} {seconds if seconds is not None else '-':>5}  {detail}")
    failed = [name for name, _, verdict, _, _ in results if verdict != "PASS"]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
