#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

# FLOORPLAN SIDES
# First match wins. Lane l of the VRF data and bank b take their own share of the west and east edges.
SIDES = [("rf_*", "west"), ("bank_*", "east"), ("*", "south")]
PIN_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5", "M7"}}
BANK_WIDTHS = {"addr": 35, "wdata": 64, "rdata": 64}
OBSTRUCTION_LAYERS = {f"M{level}" for level in range(1, 8)}
POWER_LAYERS = {"M8", "M9"}
POWER_PINS = {"VDD": "POWER", "VSS": "GROUND"}
EDGE_TOLERANCE = 0.001


def netlist_ports(path, top):
    text = path.read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\b.*?\);(.*?)^endmodule", text, re.DOTALL | re.MULTILINE)
    if not module:
        sys.exit(f"check_lef: FAIL: no module {top} in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
        r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(1), re.MULTILINE
    ):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    if not ports:
        sys.exit(f"check_lef: FAIL: no ports of {top} in {path}")
    return ports


def read_pins(path):
    size = None
    pins = defaultdict(list)
    kinds = {}
    obstructions = defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "size":
                size = (fields[1], float(fields[2]), float(fields[3]))
            elif fields[0] == "pin":
                name, direction, use, layer = fields[1:5]
                kinds[name] = (direction, use)
                pins[name].append((layer, *map(float, fields[5:9])))
            elif fields[0] == "obs":
                obstructions[fields[1]].append(tuple(map(float, fields[2:6])))
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError):
            sys.exit(f"check_lef: FAIL: {path}:{number}: unparsed line {line!r}")
    if size is None:
        sys.exit(f"check_lef: FAIL: no macro size in {path}")
    return size, pins, kinds, obstructions


def expected_side(name):
    for pattern, side in SIDES:
        if fnmatch.fnmatchcase(name, pattern):
            return side
    return None


def touched_sides(rect, width, height):
    _, x0, y0, x1, y1 = rect
    sides = set()
    if abs(x0) < EDGE_TOLERANCE:
        sides.add("west")
    if abs(x1 - width) < EDGE_TOLERANCE:
        sides.add("east")
    if abs(y0) < EDGE_TOLERANCE:
        sides.add("south")
    if abs(y1 - height) < EDGE_TOLERANCE:
        sides.add("north")
    return sides


def expected_span(name, height):
    """Band of the edge, (low, high) in um, that the floorplan gives the pin, or None."""
    match = re.fullmatch(r"(rf_sd_data|rf_ld_data)\[(\d+)\]", name)
    if match:
        lane = int(match.group(2)) // 64
        return height - (lane + 1) * height / 8, height - lane * height / 8
    if name.startswith("rf_"):
        return height / 2 - 15.0, height / 2 + 15.0
    match = re.fullmatch(r"bank_\w+?_(\w+)\[(\d+)\]", name)
    if match:
        bank = int(match.group(2)) // BANK_WIDTHS.get(match.group(1), 1)
        return height - (bank + 1) * height / 16, height - bank * height / 16
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pins", type=Path, help="pin and obstruction table of the LEF as read back")
    parser.add_argument("netlist", type=Path, help="netlist whose top ports the LEF must carry")
    parser.add_argument("--top", default="balta_sau")
    arguments = parser.parse_args()

    for path in (arguments.pins, arguments.netlist):
        if not path.is_file():
            sys.exit(f"check_lef: FAIL: {path} not found")
    ports = netlist_ports(arguments.netlist, arguments.top)
    (macro, width, height), pins, kinds, obstructions = read_pins(arguments.pins)
    faults = []

    # NAMES AND DIRECTIONS
    signal_pins = {name for name in pins if name not in POWER_PINS}
    for name in sorted(set(ports) - signal_pins):
        faults.append(f"port {name} has no pin")
    for name in sorted(signal_pins - set(ports)):
        faults.append(f"pin {name} is no port of {arguments.top}")
    for name in sorted(set(ports) & signal_pins):
        if kinds[name][0] != ports[name]:
            faults.append(f"pin {name} is {kinds[name][0]}, the netlist has {ports[name]}")

    # SIDES, LAYERS AND BANDS
    counts = defaultdict(int)
    for name in sorted(set(ports) & signal_pins):
        side = expected_side(name)
        for rect in pins[name]:
            layer, _, y0, _, y1 = rect
            found = touched_sides(rect, width, height)
            if found != {side}:
                faults.append(f"pin {name} on {'/'.join(sorted(found)) or 'no edge'}, expected {side}")
                continue
            if layer not in PIN_LAYERS[side]:
                faults.append(f"pin {name} on {layer}, expected {' or '.join(sorted(PIN_LAYERS[side]))}")
            # The placer holds the pin's centre to its band, and the shape may reach past it
            span = expected_span(name, height)
            centre = (y0 + y1) / 2
            if span and not span[0] <= centre <= span[1]:
                faults.append(f"pin {name} at y {centre:.3f}, outside {span[0]:.3f} to {span[1]:.3f}")
        counts[side] += 1

    # SUPPLY PINS
    for name, use in POWER_PINS.items():
        if name not in pins:
            faults.append(f"no supply pin {name}")
            continue
        if kinds[name][1] != use:
            faults.append(f"supply pin {name} has use {kinds[name][1]}, expected {use}")
        layers = {rect[0] for rect in pins[name]}
        if layers != POWER_LAYERS:
            faults.append(f"supply pin {name} on {', '.join(sorted(layers))}, expected {', '.join(sorted(POWER_LAYERS))}")

    # OBSTRUCTIONS
    if set(obstructions) != OBSTRUCTION_LAYERS:
        faults.append(f"obstructions on {', '.join(sorted(obstructions))}, expected M1 to M7")
    for layer in sorted(OBSTRUCTION_LAYERS & set(obstructions)):
        x0, y0, x1, y1 = (f(values) for f, values in zip((min, min, max, max), zip(*obstructions[layer])))
        if x0 > EDGE_TOLERANCE or y0 > EDGE_TOLERANCE or x1 < width - EDGE_TOLERANCE or y1 < height - EDGE_TOLERANCE:
            faults.append(f"obstruction on {layer} leaves part of the die open")

    # VERDICT
    print(f"check_lef: macro {macro} {width:.3f} x {height:.3f} um, {len(signal_pins)} signal pins for {len(ports)} ports")
    print("check_lef: pins by floorplan side " + ", ".join(f"{side} {counts[side]}" for side in ("west", "east", "south")))
    for fault in faults[:40]:
        print(f"check_lef: FAIL {fault}")
    if len(faults) > 40:
        print(f"check_lef: ... {len(faults) - 40} more")
    print(f"check_lef: FAIL, {len(faults)} faults" if faults else "check_lef: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
