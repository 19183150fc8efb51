#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)
REPORT_CHAIN = re.compile(r"^chain (\d+) length (\d+) first (\S+) last (\S+)$")
BUFFER = re.compile(r"^(BUFx|HBx|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
SCAN_FLOP = re.compile(r"^SDFH")


def fail(message):
    print(f"scan_chains: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    loads = defaultdict(list)      # net -> [(instance, cell, pin)]
    flops = {}                     # instance -> {pin: net}
    for cell, instance, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: unescape(net) for pin, net in PIN.findall(body)}
        instance = unescape(instance)
        base = cell.split("_ASAP7_75t_")[0]
        if SCAN_FLOP.match(base):
            flops[instance] = pins
            if "SI" in pins:
                loads[pins["SI"]].append((instance, "scan", "SI"))
        elif BUFFER.match(base) or INVERTER.match(base):
            kind = "buffer" if BUFFER.match(base) else "inverter"
            loads[pins.get("A", "")].append((pins.get("Y", ""), kind, "A"))
    for target, source in ASSIGN.findall(text):
        loads[unescape(source)].append((unescape(target), "buffer", "assign"))
    return flops, loads


def follow(net, loads):
    # Flops and output ports reached through buffers and inverters, with the number of inversions
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.match(r"^scan_out\[\d+\]$", current):
            reached.append((current, inversions))
        for target, kind, _ in loads.get(current, []):
            if kind == "scan":
                reached.append((target, inversions))
            else:
                pending.append((target, inversions + (kind == "inverter")))
    return reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("plusargs")
    args = parser.parse_args()

    # REPORT
    expected = {}
    for line in open(args.report):
        match = REPORT_CHAIN.match(line.strip())
        if match:
            chain, length, first, last = match.groups()
            expected[int(chain)] = (int(length), first.replace("\\", ""), last.replace("\\", ""))
    if not expected:
        fail(f"no chains in {args.report}")

    # TRACE
    flops, loads = read_netlist(args.netlist)
    errors = 0
    plusargs = []
    total = 0
    for chain in sorted(expected):
        length, first, last = expected[chain]
        names = []
        inversions = 0
        current = f"scan_in[{chain}]"
        broken = None
        while True:
            reached = follow(current, loads)
            if len(reached) != 1:
                broken = f"{current} reaches {len(reached)} scan inputs or outputs"
                break
            target, path_inversions = reached[0]
            inversions += path_inversions
            if target.startswith("scan_out["):
                if target != f"scan_out[{chain}]":
                    broken = f"ends at {target}"
                break
            if target in names or len(names) > 100000:
                broken = f"loops at {target}"
                break
            names.append(target)
            inversions += 1
            current = flops[target].get("QN", "")

        problems = [broken] if broken else []
        note = ""
        if not broken:
            if len(names) != length:
                problems.append(f"traced length {len(names)}, report {length}")
            # The report names the ends of each chain before its flops were ordered by clock, so a chain
            # that starts with register-clock flops has another first flop in the netlist
            if names[0] != first or names[-1] != last:
                note = f" (report ends {first} and {last}, netlist ends {names[0]} and {names[-1]})"
        status = ("; ".join(problems) if problems else "ok") + note
        print(f"chain {chain:2d} length {length} traced {len(names)} inversions {inversions} "
              f"{'inverting' if inversions % 2 else 'non-inverting'}: {status}")
        errors += bool(problems)
        total += len(names)

        # The report's length is the expectation; an untraceable chain is assumed non-inverting
        plusargs.append(f"+chain{chain}_length={length} +chain{chain}_invert={inversions % 2 if not broken else 0}")

    with open(args.plusargs, "w") as out:
        out.write(f"+chains={len(expected)}\n" + "\n".join(plusargs) + "\n")
    scan_flops = len(flops)
    print(f"{total} flops traced in {len(expected)} chains, {scan_flops} scan flops in the netlist")
    if total != scan_flops:
        print(f"scan_chains: {scan_flops - total} scan flops on no chain", file=sys.stderr)
        errors += 1
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
