#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

RUNS = ("workload", "quarter", "idle")
TITLES = {"workload": "full load", "quarter": "quarter load", "idle": "idle"}
KINDS = {"queue": "queue RAM (fakeregfile_32x46)", "rob": "reorder RAM (fakeregfile_64x64)"}
PLURALS = {"queue": "queue RAMs", "rob": "reorder RAMs"}
GROUPS = ("Sequential", "Combinational", "Clock")


def window(path, run):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = float(words[2])
    if f"{run}_from_ns" not in figures or f"{run}_to_ns" not in figures:
        raise ValueError(f"no window in {path}")
    return figures[f"{run}_from_ns"], figures[f"{run}_to_ns"]


def enables(path):
    rams = {}
    verdict = None
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 5 and words[1] in KINDS and words[2].isdigit():
            rams[words[0]] = {"kind": words[1], "writes": int(words[2]), "reads": int(words[3]),
                              "cycles": int(words[4])}
        elif line.startswith("MACRO ENABLES "):
            verdict = line
    if not rams or verdict is None:
        raise ValueError(f"no enable counts in {path}")
    return rams, verdict


def power(path):
    text = path.read_text()
    block = re.search(r"POWER REPORT BEGIN(.*?)POWER REPORT END", text, re.S)
    macros = re.search(r"MACRO REPORT BEGIN(.*?)MACRO REPORT END", text, re.S)
    seen = re.search(r"^vcd\s+(\d+)$", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not block or not macros or not seen or not missing:
        raise ValueError(f"no power report in {path}")
    rows = {}
    for line in block.group(1).splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] in GROUPS + ("Macro", "Pad", "Total"):
            rows[words[0]] = [float(value) * 1e3 for value in words[1:5]]
    if "Total" not in rows or "Macro" not in rows:
        raise ValueError(f"incomplete power table in {path}")
    leakage = 0.0
    for line in macros.group(1).splitlines():
        words = line.split()
        if len(words) == 5 and re.match(r"[-+0-9.e]+$", words[2]):
            leakage += float(words[2]) * 1e3
    standard = rows["Total"][3] - rows["Macro"][3] - rows.get("Pad", [0, 0, 0, 0])[3]
    return {"groups": {name: rows.get(name, [0, 0, 0, 0])[3] for name in GROUPS},
            "standard": standard, "macro_lib": rows["Macro"][3], "macro_leakage": leakage,
            "pins": int(seen.group(1)), "unannotated": int(missing.group(1))}


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def digest(path):
    if not path.is_file():
        return "missing"
    return hashlib.sha256(path.read_bytes()).hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--limit", action="append", default=[], metavar="RUN=PERCENT")
    parser.add_argument("--ram-mw", action="append", default=[], metavar="KIND=MW")
    parser.add_argument("--no-parasitics", action="store_true")
    args = parser.parse_args()

    limits = {name: float(value) for name, value in (item.split("=") for item in args.limit)}
    ram_mw = {name: float(value) for name, value in (item.split("=") for item in args.ram_mw)}
    if set(limits) != {"idle", "quarter"} or set(ram_mw) != set(KINDS):
        parser.error("give --limit for idle and quarter and --ram-mw for queue and rob")

    # READ EACH WINDOW
    results = {}
    problems = []
    for run in RUNS:
        status = args.out_dir / f"{run}_status.txt"
        state = status.read_text().strip() if status.is_file() else "not run"
        if state != "ok":
            problems.append(f"{run}: {state}")
            continue
        try:
            start, end = window(args.out_dir / f"{run}_rtl.log", run)
            rams, verdict = enables(args.out_dir / f"{run}_enables.txt")
            figures = power(args.out_dir / f"{run}_power.log")
        except (OSError, ValueError) as error:
            problems.append(f"{run}: {error}")
            continue
        cycles = {ram["cycles"] for ram in rams.values()}
        if len(cycles) != 1:
            problems.append(f"{run}: RAMs counted over different cycle counts")
            continue
        estimate = 0.0
        for ram in rams.values():
            ram["write_duty"] = ram["writes"] / ram["cycles"]
            ram["read_duty"] = ram["reads"] / ram["cycles"]
            ram["estimate"] = ram_mw[ram["kind"]] * (ram["write_duty"] + ram["read_duty"]) / 2
            estimate += ram["estimate"]
        results[run] = dict(figures, start=start, end=end, cycles=cycles.pop(), rams=rams,
                            enables=verdict, estimate=estimate)
        if figures["pins"] < 0.95 * (figures["pins"] + figures["unannotated"]):
            problems.append(f"{run}: only {figures['pins']} of {figures['pins'] + figures['unannotated']} pins "
                            "have activity")
        if not verdict.startswith("MACRO ENABLES PASS") and run != "quarter":
            problems.append(f"{run}: {verdict}")

    # RATIOS
    verdicts = []
    for run in ("idle", "quarter"):
        if run not in results or "workload" not in results:
            verdicts.append((run, None, f"POWER FAIL: {run} ratio not measured"))
            continue
        percent = 100 * results[run]["standard"] / results["workload"]["standard"]
        passed = percent <= limits[run]
        word = "PASS" if passed else "FAIL"
        verdicts.append((run, percent, f"POWER {word}: {run} standard-cell power is {percent:.1f}% "
                                        f"of full load (limit {limits[run]:g}%)"))

    # REPORT
    out = []
    source = os.path.relpath(args.out_dir)
    source = args.out_dir if source.startswith("..") else source
    out.append(f".. Generated by scripts/power_report.py from {source}. Do not edit; rerun make power.")
    out.append("")
    title = f"Power report of {args.label}"
    out += [title, "=" * len(title), ""]
    out.append(f"Netlist ``netlist.v`` (sha256 {digest(args.out_dir / 'netlist.v')}), parasitics "
               + ("none, so wires carry only the constraints' loads."
                  if args.no_parasitics else
                  f"``parasitics.spef`` (sha256 {digest(args.out_dir / 'parasitics.spef')})."))
    out.append(f"Standard cells at the {args.corner} corner of the kit's Liberty, and the RAMs' typical views, with "
               "activity from the netlist simulation of each window.")
    out.append("")

    out += ["Standard cells", "--------------", ""]
    rows = []
    for run in RUNS:
        if run not in results:
            rows.append([TITLES[run], "-", "-", "-", "-", "-", "not measured"])
            continue
        result = results[run]
        rows.append([TITLES[run], f"{result['start']:.1f} to {result['end']:.1f}", result["cycles"]]
                    + [f"{result['groups'][name]:.2f}" for name in GROUPS] + [f"{result['standard']:.2f}"])
    out += table(["Window", "ns", "vclk cycles", "Sequential mW", "Combinational mW", "Clock mW",
                  "Standard cells mW"], rows)
    rows = []
    for run, percent, line in verdicts:
        rows.append([TITLES[run], "-" if percent is None else f"{percent:.1f}%", f"{limits[run]:g}%",
                     "not measured" if percent is None else ("met" if percent <= limits[run] else "missed")])
    out += table(["Window against full load", "Ratio", "Limit", "Result"], rows)

    out += ["RAMs (estimate)", "---------------", ""]
    out.append("Each RAM is counted at its full-rate power times its access duty, "
               + ", ".join(f"{ram_mw[kind]:g} mW for a {KINDS[kind]}" for kind in KINDS)
               + ". Full rate is one write and one read in every vclk cycle, so the duty is"
               " (write cycles + read cycles) / (2 x window cycles). Leakage is not added. The Liberty"
               " columns are the macros' typical views for comparison only.")
    out.append("")
    rows = []
    for run in RUNS:
        if run in results:
            result = results[run]
            rows.append([TITLES[run], f"{result['estimate']:.2f}", f"{result['macro_lib']:.2f}",
                         f"{result['macro_leakage']:.2f}"])
    out += table(["Window", "Estimate mW", "Liberty mW", "Liberty leakage mW"], rows)
    for run in RUNS:
        if run not in results:
            continue
        rams = results[run]["rams"]
        busy = [name for name, ram in rams.items() if ram["writes"] == ram["cycles"] or ram["reads"] == ram["cycles"]]
        unused = [name for name, ram in rams.items() if ram["writes"] == 0 and ram["reads"] == 0]
        out.append(f"- {TITLES[run].capitalize()}: {len(busy)} of {len(rams)} RAMs have an enable high in every "
                   f"cycle, and {len(unused)} are not accessed"
                   + (" (" + " and ".join(sorted({PLURALS[rams[name]['kind']] for name in unused})) + ")."
                      if unused else "."))
    out.append("")

    out += ["Enable duty of each RAM", "-----------------------", ""]
    out.append("Write and read duty in percent of the window's vclk cycles.")
    out.append("")
    names = sorted({name for result in results.values() for name in result["rams"]},
                   key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    header = ["RAM", "Kind"]
    for run in RUNS:
        if run in results:
            header += [f"{TITLES[run]} W", f"{TITLES[run]} R"]
    header.append("Full load mW")
    rows = []
    for name in names:
        kind = next(result["rams"][name]["kind"] for result in results.values() if name in result["rams"])
        row = [f"``{name}``", kind]
        for run in RUNS:
            if run in results:
                ram = results[run]["rams"].get(name)
                row += ["-", "-"] if ram is None else [f"{100 * ram['write_duty']:.1f}", f"{100 * ram['read_duty']:.1f}"]
        ram = results.get("workload", {}).get("rams", {}).get(name)
        row.append("-" if ram is None else f"{ram['estimate']:.3f}")
        rows.append(row)
    out += table(header, rows)

    out += ["Checks", "------", ""]
    for run in RUNS:
        if run in results:
            result = results[run]
            out.append(f"- {TITLES[run].capitalize()}: {result['enables']}; activity on {result['pins']} pins, "
                       f"{result['unannotated']} without.")
    for problem in problems:
        out.append(f"- {problem}")
    out.append("")
    for _, _, line in verdicts:
        out.append(line)
        out.append("")

    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(out).rstrip() + "\n")

    for problem in problems:
        print(f"POWER FAIL: {problem}")
    for _, _, line in verdicts:
        print(line)
    print(f"report {args.report}")
    failed = problems or any(percent is None or percent > limits[run] for run, percent, _ in verdicts)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
