#!/usr/bin/env python3
"""Sums the per-cell power dumps of scripts/power_breakdown.tcl by unit and by group.

Registers, clock gates and macros keep their hierarchical names in the netlist, so their unit is
their name's path. Combinational cells have no such name: each is counted with the registers,
clock gates and macros that it feeds, through any combinational cells between, shared evenly at
each fan-out. Clock buffers and clock gates are counted the same way, with the registers they clock.
Generate indices (g_bank[3], g_slot[1]) are folded into [*] unless --banks asks for each bank, and
generate blocks at the end of a unit's path count with the unit.

Usage: power_breakdown.py NAME=DUMP [NAME=DUMP ...] [--depth N] [--registers N]
"""

import argparse
import re
import sys
from collections import defaultdict

GROUPS = ("clock", "sequential", "combinational")
GATE_SUFFIX = re.compile(r"\.u_[a-z_]*gate\.u_icg$")
REGISTER_SUFFIX = re.compile(r"(\[\d+\])*\$_[A-Z_]+_?$")


def unit_of(name):
    """The unit path of a named cell, and its register name (without bit indices)."""
    name = name.replace("\\", "")
    gate = GATE_SUFFIX.search(name)
    if gate:
        return name[:gate.start()] or "top", name[gate.start() + 1:]
    parts = name.split(".")
    register = REGISTER_SUFFIX.sub("", parts[-1])
    return ".".join(parts[:-1]) or "top", register


def fold(path, depth, banks):
    parts = path.split(".")[:depth]
    if not banks:
        parts = [re.sub(r"^(g_[a-z_]+)\[\d+\]$", r"\1[*]", part) for part in parts]
    # Generate blocks at the end of a path belong to the unit that holds them
    while len(parts) > 1 and parts[-1].startswith("g_"):
        parts.pop()
    return ".".join(parts)


def read_dump(path):
    cells = []
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if len(words) < 7:
            continue
        name, ref, group = words[0], words[1], words[2]
        power = [float(value) for value in words[3:7]]
        outputs = words[7].split() if len(words) > 7 else []
        inputs = words[8].split() if len(words) > 8 else []
        activity = [float(value) for value in words[9].split()] if len(words) > 9 and words[9] else []
        cells.append((name, ref, group, power, outputs, inputs, activity))
    return cells


def attribute(cells):
    """A share of each cell by unit: {unit: share} with shares summing to one."""
    sinks = defaultdict(list)
    for index, (_, _, _, _, _, inputs, _) in enumerate(cells):
        for net in inputs:
            sinks[net].append(index)
    anchored = [group in ("sequential", "macro") for (_, _, group, _, _, _, _) in cells]
    shares = [None] * len(cells)
    for index, (name, _, group, _, _, _, _) in enumerate(cells):
        if anchored[index]:
            shares[index] = {unit_of(name)[0]: 1.0}

    def resolve(start):
        # Depth-first without recursion; a cell in progress counts as no share (loops through latches)
        stack = [(start, False)]
        busy = set()
        while stack:
            index, expanded = stack.pop()
            if shares[index] is not None:
                continue
            fanout = [sink for net in cells[index][4] for sink in sinks.get(net, ())]
            if not expanded:
                busy.add(index)
                stack.append((index, True))
                for sink in fanout:
                    if shares[sink] is None and sink not in busy:
                        stack.append((sink, False))
                continue
            total = defaultdict(float)
            counted = 0
            for sink in fanout:
                if shares[sink]:
                    counted += 1
                    for unit, share in shares[sink].items():
                        total[unit] += share
            if counted == 0:
                shares[index] = {"top (ports)": 1.0} if fanout == [] else {"unresolved": 1.0}
            else:
                # Keep the eight largest shares, so that wide nets stay cheap
                best = sorted(total.items(), key=lambda item: -item[1])[:8]
                norm = sum(share for _, share in best)
                shares[index] = {unit: share / norm for unit, share in best}
            busy.discard(index)

    for index in range(len(cells)):
        if shares[index] is None:
            resolve(index)
    return shares


def summarise(cells, shares, depth, banks, period_ns):
    table = defaultdict(lambda: defaultdict(float))
    registers = defaultdict(lambda: defaultdict(float))
    groups = defaultdict(float)
    cycles_per_second = 1e9 / period_ns
    for (name, _, group, power, _, _, activity), share in zip(cells, shares):
        total = power[3] * 1e3
        groups[group] += total
        if group == "macro":
            continue
        for unit, part in share.items():
            table[fold(unit, depth, banks)][group] += total * part
        if group == "sequential":
            unit, register = unit_of(name)
            row = registers[fold(unit, 99, False) + "." + register]
            row["sequential"] += total
            row["count"] += 1
            if len(activity) == 3:
                # Clock edges, data and output changes per cycle
                row["clock"] += activity[0] / 2 / cycles_per_second
                row["data"] += activity[1] / cycles_per_second
                row["output"] += activity[2] / cycles_per_second
    return table, registers, groups


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("dumps", nargs="+", help="window=dump file")
    parser.add_argument("--depth", type=int, default=3, help="unit path depth (default 3)")
    parser.add_argument("--banks", action="store_true", help="one row for each bank and slot")
    parser.add_argument("--registers", type=int, default=20, help="register groups to list (default 20)")
    parser.add_argument("--period-ns", type=float, default=0.909, help="clock period (default 0.909)")
    args = parser.parse_args()

    windows = []
    for item in args.dumps:
        label, _, path = item.partition("=")
        cells = read_dump(path)
        if not cells:
            sys.exit(f"no cells in {path}")
        windows.append((label, *summarise(cells, attribute(cells), args.depth, args.banks, args.period_ns)))

    print("GROUPS (mW, standard cells unless named)")
    print(f"{'group':<16}" + "".join(f"{label:>12}" for label, *_ in windows))
    for group in GROUPS + ("macro",):
        print(f"{group:<16}" + "".join(f"{w[3].get(group, 0):12.3f}" for w in windows))
    print(f"{'cells':<16}" + "".join(f"{sum(w[3][g] for g in GROUPS):12.3f}" for w in windows))

    print()
    print("UNITS (mW: clock, sequential, combinational, total; share of cells)")
    units = sorted({unit for w in windows for unit in w[1]},
                   key=lambda unit: -sum(windows[0][1][unit].values()))
    header = f"{'unit':<44}"
    for label, *_ in windows:
        header += f" | {label + ' clk':>11} {'seq':>7} {'comb':>7} {'total':>7} {'%':>5}"
    print(header)
    for unit in units:
        row = f"{unit:<44}"
        for label, table, _, groups in windows:
            values = [table[unit].get(group, 0.0) for group in GROUPS]
            cells_mw = sum(groups[g] for g in GROUPS)
            row += f" | {values[0]:11.3f} {values[1]:7.3f} {values[2]:7.3f} {sum(values):7.3f} {100 * sum(values) / cells_mw:5.1f}"
        print(row)

    if args.registers:
        print()
        print(f"REGISTERS ({args.registers} largest in {windows[0][0]}: sequential mW, and per flop and cycle the")
        print("share of clocked cycles, data changes and output changes; indices folded)")
        registers = windows[0][2]
        names = sorted(registers, key=lambda name: -registers[name]["sequential"])[:args.registers]
        header = f"{'register':<52} {'flops':>5}"
        for label, *_ in windows:
            header += f" | {label[:8]:>8} {'clk':>5} {'D':>5} {'Q':>5}"
        print(header)
        for name in names:
            row = f"{name:<52} {int(registers[name]['count']):5d}"
            for label, _, regs, _ in windows:
                reg = regs[name]
                count = max(reg["count"], 1)
                row += (f" | {reg['sequential']:8.3f} {reg['clock'] / count:5.2f} {reg['data'] / count:5.2f}"
                        f" {reg['output'] / count:5.2f}")
            print(row)


if __name__ == "__main__":
    main()
