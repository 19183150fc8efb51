#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

STATEMENT = re.compile(r"(?:\\\S+\s|[^;\\])*;", re.S)
INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)
ASSIGN = re.compile(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\d+xp67)_ASAP7_75t_(R|L|SL)$")
SCAN_ENABLE_PORT = "scan_en"
FALSE_PATH = "set_false_path -hold -from [get_clocks hclk] -to $vclk_scan_inputs"
CASE_ZERO = re.compile(r"^set_case_analysis\s+0\s+\[get_ports\s+\{?scan_en\}?\]$")
CASE_ANY = re.compile(r"^set_case_analysis\s+\S+\s+\[get_ports\s+\{?scan_en\}?\]$")
HELD_MODES = ("func", "bist")
SHOWN = 10


class ProofError(Exception):
    pass


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_lef(paths):
    # master -> {pin: direction}
    masters = {}
    master = pin = None
    for path in paths:
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master, pin = words[1], None
                masters[master] = {}
            elif words[0] == "PIN" and master and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin and len(words) > 1:
                masters[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = pin = None
    if not masters:
        raise ProofError("no MACRO in the LEF files")
    return masters


def pin_direction(masters, master, pin):
    pins = masters.get(master)
    if pins is None:
        raise ProofError(f"master {master} is in no LEF file")
    direction = pins.get(pin) or next((d for p, d in pins.items() if p.split("[")[0] == pin), None)
    if direction is None:
        raise ProofError(f"pin {pin} of {master} is in no LEF file")
    return direction


def read_netlist(path, masters):
    text = open(path).read()
    drivers = defaultdict(list)    # net -> [(kind, name, master, input net)]
    instances = {}                 # instance -> (master, {pin: net})
    ports = {}
    position = 0
    for match in STATEMENT.finditer(text):
        gap = text[position:match.start()].strip()
        if gap:
            raise ProofError(f"unparsed text before offset {match.start()}: {gap[:60]!r}")
        position = match.end()
        statement = " ".join(match.group(0)[:-1].split())
        if statement.startswith("endmodule "):
            statement = statement[len("endmodule "):]
        if statement.startswith("module "):
            if ports or instances:
                raise ProofError("more than one module in the netlist")
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            direction, high, low, names = declaration.groups()
            if direction == "wire":
                continue
            for name in (unescape(n) for n in names.split(",")):
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(low) >= int(high) else -1
                    for bit in range(int(high), int(low) + step, step):
                        ports[f"{name}[{bit}]"] = direction
            continue
        assign = ASSIGN.match(statement)
        if assign:
            target, source = (unescape(name) for name in assign.groups())
            drivers[target].append(("assign", target, "assign", source))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise ProofError(f"unparsed statement: {statement[:80]!r}")
        master, name, body = instance.groups()
        name = unescape(name)
        connections = CONNECTION.findall(body)
        if CONNECTION.sub("", body).replace(",", "").strip():
            raise ProofError(f"unparsed connections of {name}: {body[:80]!r}")
        pins = {}
        for pin, net in connections:
            nets = [unescape(n) for n in net.strip("{}").split(",")] if net.startswith("{") else [unescape(net)]
            pins[pin] = nets
        instances[name] = (master, pins)
    if text[position:].strip() not in ("", "endmodule"):
        raise ProofError(f"unparsed text at the end: {text[position:].strip()[:60]!r}")
    if not instances:
        raise ProofError("no instances in the netlist")

    # DRIVERS
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            if pin_direction(masters, master, pin) == "INPUT":
                continue
            source = pins.get("A", [""])[0]
            for net in nets:
                if net:
                    drivers[net].append(("instance", name, master, source))
    for name, direction in ports.items():
        if direction != "output":
            drivers[name].append(("port", name, direction, None))
    return instances, drivers, ports


def trace(net, drivers, masters, verdicts):
    # (None, buffers, masters) when the net follows scan_en through buffers only, else (reason, ...)
    path = []
    current = net
    while current not in verdicts:
        if current in path:
            verdicts[current] = (f"loop of buffers at net {current}", 0, ())
            break
        path.append(current)
        found = drivers.get(current, [])
        if not current:
            verdicts[current] = ("pin not connected", 0, ())
        elif re.fullmatch(r"\d*'[bBhHdD]\w+", current):
            verdicts[current] = (f"constant {current}", 0, ())
        elif not found:
            verdicts[current] = (f"net {current} has no driver", 0, ())
        elif len(found) > 1:
            verdicts[current] = (f"net {current} has {len(found)} drivers", 0, ())
        else:
            kind, name, master, source = found[0]
            if kind == "port":
                verdicts[current] = (None if name == SCAN_ENABLE_PORT else f"reaches port {name}", 0, ())
            elif kind == "assign":
                current = source
                continue
            elif not BUFFER.match(master):
                verdicts[current] = (f"net {current} driven by {name} ({master})", 0, ())
            elif set(p for p, d in masters[master].items() if d in ("INPUT", "OUTPUT")) != {"A", "Y"}:
                verdicts[current] = (f"buffer {name} ({master}) has pins other than A and Y", 0, ())
            else:
                current = source
                continue
        break

    # Fill in the nets walked, from the end back to the start
    reason, buffers, used = verdicts[current]
    for walked in reversed(path):
        if walked in verdicts:
            continue
        kind, name, master, _ = drivers[walked][0]
        if kind == "instance" and reason is None:
            buffers, used = buffers + 1, used + (master,)
        verdicts[walked] = (reason, buffers, used)
    return verdicts[net]


def check_constraints(directory):
    problems = []
    notes = []
    crossings = directory / "crossings.sdc"
    if not crossings.is_file():
        return [f"{crossings} not found"], notes
    lines = [line.strip() for line in crossings.read_text().splitlines()]
    if FALSE_PATH not in lines:
        problems.append(f"no line '{FALSE_PATH}' in {crossings}")
    else:
        notes.append(f"false path at {crossings}:{lines.index(FALSE_PATH) + 1}")

    # Every mode that takes the crossings must hold scan_en at 0
    modes = {path.stem: path for path in sorted(directory.glob("*.sdc"))
             if any(re.match(r"^source\b.*crossings\.sdc", line.strip()) for line in path.read_text().splitlines())}
    for mode in HELD_MODES:
        if mode not in modes:
            problems.append(f"{directory / (mode + '.sdc')} missing or does not source crossings.sdc")
    for mode, path in modes.items():
        settings = [line.strip() for line in path.read_text().splitlines() if CASE_ANY.match(line.strip())]
        if not settings or any(not CASE_ZERO.match(line) for line in settings):
            problems.append(f"{path} sources crossings.sdc but does not hold scan_en at 0 by set_case_analysis")
        else:
            notes.append(f"{path}: {settings[0]}")
    return problems, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    arguments = parser.parse_args()

    # NETLIST
    masters = read_lef(arguments.lef)
    instances, drivers, ports = read_netlist(arguments.netlist, masters)
    if ports.get(SCAN_ENABLE_PORT) != "input":
        raise ProofError(f"no input port {SCAN_ENABLE_PORT}")
    flops = {name: pins for name, (master, pins) in instances.items() if SCAN_FLOP.match(master)}
    if not flops:
        raise ProofError("no scan flops (SDFH*) in the netlist")

    # SCAN ENABLE PINS
    verdicts = {}
    failed = []
    depths = Counter()
    used = Counter()
    for name, pins in sorted(flops.items()):
        nets = pins.get("SE", [""])
        reason, buffers, masters_used = trace(nets[0] if len(nets) == 1 else "", drivers, masters, verdicts)
        if reason:
            failed.append(f"{name}/SE: {reason}")
        else:
            depths[buffers] += 1
            used.update(set(masters_used))
    scan_inputs = sum(1 for pins in flops.values() if pins.get("SI", [""])[0])
    tree = {net for net, (reason, _, _) in verdicts.items() if reason is None}
    tree_buffers = {drivers[net][0][1] for net in tree if drivers[net][0][0] == "instance"}

    print(f"netlist {arguments.netlist}: {len(instances)} instances, {len(flops)} scan flops, "
          f"{scan_inputs} SI pins connected")
    print(f"scan_en tree seen from the SE pins: {len(tree_buffers)} buffers, {len(tree)} nets")
    print("buffers between scan_en and SE: " + ", ".join(f"{depth}: {count} flops" for depth, count in sorted(depths.items())))
    print("buffer masters on the way: " + (", ".join(sorted(used)) or "none"))
    for line in failed[:SHOWN]:
        print(f"  {line}")
    if len(failed) > SHOWN:
        print(f"  ... and {len(failed) - SHOWN} more")

    # CONSTRAINTS
    problems, notes = check_constraints(arguments.constraints)
    for line in notes + problems:
        print(line)

    # VERDICT
    if failed or problems:
        reasons = []
        if failed:
            reasons.append(f"{len(failed)} of {len(flops)} scan flops have SE off scan_en's buffers, "
                           f"first {failed[0]}")
        reasons.extend(problems)
        print("SCAN ENABLE PROOF FAIL: " + "; ".join(reasons))
        return 1
    print(f"SCAN ENABLE PROOF PASS: {len(flops)} scan flops, SE of each from scan_en through buffers only; "
          f"{' and '.join(HELD_MODES)} hold scan_en at 0")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"SCAN ENABLE PROOF FAIL: could not run: {error}")
        sys.exit(1)
