#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

ORIENTATION = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
               "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
THROUGH_CELLS = re.compile(r"^(BUF|INV|HB)")
SYNC_FIRST_STAGE = re.compile(r"stage1|first_stage")


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lefs(paths):
    macros = {}
    name = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def statements(handle):
    """Yield DEF statements, each ending in ';', with the section they lie in."""
    section = None
    buffer = []
    for line in handle:
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        words = stripped.split()
        if not buffer and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
            section = words[0]
            continue
        if not buffer and words[0] == "END" and len(words) > 1:
            section = None
            continue
        buffer.append(stripped)
        if stripped.endswith(";"):
            yield section, " ".join(buffer)
            buffer = []


def read_netlist(path, lefs):
    """Cell and macro area of a synthesized netlist, from the LEF sizes."""
    area = {"cells": 0.0, "macros": 0.0}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\($")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) in lefs:
                width, height = lefs[match.group(1)]["size"]
                area["macros" if lefs[match.group(1)]["class"].startswith("BLOCK") else "cells"] += width * height
    if area["cells"] == 0.0:
        raise ValueError(f"no cells of the LEFs found in {path}")
    return area


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "die": None, "dbu": 1000,
              "routed_layers": defaultdict(int)}
    with open(path) as handle:
        for section, text in statements(handle):
            words = text.replace(";", " ").split()
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    x, y, count_x, count_y, step_x = int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])
                    design["rows"].append((x, y, x + count_x * step_x, count_y))
            elif section == "COMPONENTS" and words[0] == "-":
                place = None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER"):
                        place = (int(words[index + 2]), int(words[index + 3]), words[index + 5], word)
                design["components"][words[1]] = (words[2], place)
            elif section == "PINS" and words[0] == "-":
                layer = None
                place = None
                box = None
                for index, word in enumerate(words):
                    if word == "LAYER":
                        layer = words[index + 1]
                        numbers = [int(value) for value in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)]
                        box = numbers[:4]
                    elif word in ("PLACED", "FIXED", "COVER"):
                        place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                design["pins"][words[1]] = {"layer": layer, "place": place, "box": box}
            elif section == "NETS" and words[0] == "-":
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
                design["nets"][words[1]] = connections
                for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", text):
                    design["routed_layers"][layer] += 1
    return design


def check(design, settings, lefs, netlist_area, stage):
    failures = []
    notes = []
    dbu = design["dbu"]
    die = design["die"]
    if die is None or not design["rows"]:
        return ["the DEF has no die area or no rows"], notes

    # UTILIZATION AND ASPECT
    row_height = float(settings["row_height"]) * dbu
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + row_height)
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu
    area = {"cells": 0.0, "macros": 0.0}
    for master, place in design["components"].values():
        if master not in lefs:
            failures.append(f"master {master} is in no LEF given")
            continue
        width, height = lefs[master]["size"]
        area["macros" if lefs[master]["class"].startswith("BLOCK") else "cells"] += width * height
    utilization = (area["cells"] + area["macros"]) / (core_width * core_height)
    notes.append(f"core {core_width:.3f} x {core_height:.3f} um, cells and taps {area['cells']:.1f} um2, "
                 f"macros {area['macros']:.1f} um2, utilization {100 * utilization:.1f}%")
    if utilization > float(settings["max_utilization"]):
        failures.append(f"utilization {100 * utilization:.1f}% is over {100 * float(settings['max_utilization']):.0f}%")

    # The outline is fixed at RTL freeze, sized for the frozen RTL's cells and macros at the target
    # utilization. A later netlist may fill it less, but never more than that.
    target = float(settings["target_utilization"])
    frozen = (float(settings["frozen_core_width"]), float(settings["frozen_core_height"]))
    if abs(core_width - frozen[0]) > 0.001 or abs(core_height - frozen[1]) > 0.001:
        failures.append(f"core {core_width:.3f} x {core_height:.3f} um is not the outline fixed at RTL freeze, "
                        f"{frozen[0]:.3f} x {frozen[1]:.3f} um")
    frozen_start = (float(settings["frozen_cell_area"]) + float(settings["frozen_macro_area"])) / (frozen[0] * frozen[1])
    notes.append(f"at RTL freeze {settings['frozen_cell_area']} um2 of cells and {settings['frozen_macro_area']} um2 "
                 f"of macros filled {100 * frozen_start:.1f}% of the outline")
    if abs(frozen_start - target) > 0.005:
        failures.append(f"the outline fixed at RTL freeze starts at {100 * frozen_start:.1f}% utilization, "
                        f"not {100 * target:.0f}%")
    start = (netlist_area["cells"] + netlist_area["macros"]) / (core_width * core_height)
    notes.append(f"synthesized cells {netlist_area['cells']:.1f} um2 and macros {netlist_area['macros']:.1f} um2 "
                 f"fill {100 * start:.1f}% of the core")
    if start > target + 0.005:
        failures.append(f"the synthesized netlist starts at {100 * start:.1f}% utilization, over the "
                        f"{100 * target:.0f}% that the outline was fixed for")
    aspect = core_height / core_width
    if abs(aspect - float(settings["core_aspect"])) > 0.01:
        failures.append(f"core aspect {aspect:.3f} is not {settings['core_aspect']}")

    # MACROS
    halo = float(settings["macro_halo"]) * dbu
    macros = []
    for name, (master, place) in design["components"].items():
        if master in lefs and lefs[master]["class"].startswith("BLOCK"):
            if place is None:
                failures.append(f"macro {name} is not placed")
                continue
            width, height = (value * dbu for value in lefs[master]["size"])
            orientation = ORIENTATION.get(place[2], place[2])
            if orientation not in ("R0", "MY"):
                failures.append(f"macro {name} is placed {orientation}, not R0 or MY")
            if place[3] != "FIXED":
                failures.append(f"macro {name} is {place[3]}, not FIXED")
            if place[0] < core[0] or place[1] < core[1] or place[0] + width > core[2] or place[1] + height > core[3]:
                failures.append(f"macro {name} at ({place[0] / dbu:.3f}, {place[1] / dbu:.3f}) is not inside the core")
            macros.append((name, place[0] - halo, place[1] - halo, place[0] + width + halo, place[1] + height + halo))

    # Halos may touch, but no macro may reach into another one's body
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if (first[1] + halo < second[3] - halo and second[1] + halo < first[3] - halo
                    and first[2] + halo < second[4] - halo and second[2] + halo < first[4] - halo):
                failures.append(f"macros {first[0]} and {second[0]} overlap")
    intruders = 0
    for name, (master, place) in design["components"].items():
        if place is None or master not in lefs or lefs[master]["class"].startswith("BLOCK"):
            continue
        width, height = (value * dbu for value in lefs[master]["size"])
        for macro in macros:
            if place[0] < macro[3] and place[0] + width > macro[1] and place[1] < macro[4] and place[1] + height > macro[2]:
                intruders += 1
                if intruders <= 3:
                    failures.append(f"cell {name} lies inside the halo of {macro[0]}")
    if intruders > 3:
        failures.append(f"{intruders} cells in all lie inside macro halos")

    # PINS
    horizontal = settings["pin_layers_horizontal"].split()
    vertical = settings["pin_layers_vertical"].split()
    die_height = die[3] - die[1]
    band = die_height / 16.0
    widths = {"addr": 35, "wdata": 64, "rdata": 64}
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if pin["place"] is None or pin["layer"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        x, y = pin["place"][0], pin["place"][1]
        if name.startswith("rf_"):
            side, layers = "west", horizontal
            good = x <= die[0] + dbu
        elif name.startswith("bank_"):
            side, layers = "east", horizontal
            good = x >= die[2] - dbu
            match = re.fullmatch(r"bank_\w+_(\w+)\[(\d+)\]", name)
            bank = int(match.group(2)) // widths.get(match.group(1), 1)
            top = die[3] - bank * band
            if good and not top - band <= y <= top:
                failures.append(f"pin {name} is not beside bank {bank}'s band")
        else:
            side, layers = "south", vertical
            good = y <= die[1] + dbu
        if not good:
            failures.append(f"pin {name} is not on the {side} edge")
        if pin["layer"] not in layers:
            failures.append(f"pin {name} is on {pin['layer']}, not on {' or '.join(layers)}")

    # ROUTING LAYERS
    signal_layers = settings["signal_layers"].split("-")
    if signal_layers[1] != "M7":
        failures.append(f"signals may route up to {signal_layers[1]}, not only to M7")
    for layer in settings["power_only_layers"].split():
        if design["routed_layers"].get(layer):
            failures.append(f"{design['routed_layers'][layer]} signal wires run on {layer}")

    # SCAN CHAINS
    if stage == "placed":
        failures.extend(check_scan(design, int(settings["scan_chains"]), int(settings["max_fanout"]), notes))
    return failures, notes


def check_scan(design, chains, max_fanout, notes):
    failures = []
    components = design["components"]
    net_of = {}
    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            loads[net].append((instance, pin))
    flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    seen = set()
    lengths = []

    def follow(net):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        found = []
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop()
            if current in visited or len(visited) > 5000:
                continue
            visited.add(current)
            for instance, pin in loads[current]:
                if instance == "PIN":
                    found.append(("PIN", pin))
                elif instance in flops and pin == "SI":
                    found.append((instance, pin))
                elif instance in components and THROUGH_CELLS.match(components[instance][0]) and pin == "A":
                    output = net_of.get((instance, "Y"))
                    if output:
                        queue.append(output)
        return found

    for chain in range(chains):
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            failures.append(f"scan_in[{chain}] drives nothing")
            continue
        length = 0
        current = start
        last = None
        while True:
            reached = [item for item in follow(current) if item[0] != "PIN" or item[1].startswith("scan_out")]
            if len(reached) != 1:
                failures.append(f"chain {chain} forks or stops after {length} flops")
                break
            instance, pin = reached[0]
            if instance == "PIN":
                if pin != f"scan_out[{chain}]":
                    failures.append(f"chain {chain} ends on {pin}")
                break
            if instance in seen:
                failures.append(f"chain {chain} meets {instance} twice")
                break
            seen.add(instance)
            length += 1
            last = instance
            current = net_of.get((instance, "QN"))
            if current is None:
                failures.append(f"chain {chain} stops at {instance}, whose QN is open")
                break
        if last and SYNC_FIRST_STAGE.search(last):
            failures.append(f"chain {chain} ends on the synchroniser stage {last}")
        lengths.append(length)

    if lengths:
        notes.append(f"scan: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {len(flops)} scan flops")
        if max(lengths) - min(lengths) > 1:
            failures.append(f"chains are {min(lengths)} to {max(lengths)} flops long, not balanced within one")
    enable = net_of.get(("PIN", "scan_en"))
    enable_loads = len(loads[enable]) - 1 if enable else 0
    if enable_loads > max_fanout:
        failures.append(f"scan_en drives {enable_loads} pins, not a buffer tree of fanout {max_fanout}")
    missing = len(flops - seen)
    if missing:
        failures.append(f"{missing} scan flops are in no chain")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist that sized the outline")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    parser.add_argument("--lef", action="append", help="LEF files; default the platform's")
    parser.add_argument("--stage", choices=("floorplan", "placed"), default="placed")
    arguments = parser.parse_args()

    lef_files = arguments.lef
    if not lef_files:
        platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
        lef_files = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not lef_files:
        print("check_floorplan: FAIL: no LEF files found")
        return 1

    try:
        settings = read_settings(arguments.settings)
        design = read_def(arguments.def_file)
        lefs = read_lefs(lef_files)
        failures, notes = check(design, settings, lefs, read_netlist(arguments.netlist, lefs), arguments.stage)
    except (OSError, KeyError, ValueError, IndexError, AttributeError) as error:
        print(f"check_floorplan: FAIL: cannot check: {error!r}")
        return 1

    for note in notes:
        print(f"check_floorplan: {note}")
    for failure in failures:
        print(f"check_floorplan: FAIL: {failure}")
    if arguments.stage == "floorplan":
        print("check_floorplan: scan chains are not judged before placement")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
