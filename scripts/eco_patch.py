#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
SUFFIX = re.compile(r"\$_\w+_$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
PIN_GROUP = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
PIN_FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
# Groups of 512 patterns, each anchor bit at 1 with a probability of 1/2, 1/4, 3/4 ... 255/256, so that
# wide decodes (a register word of 0, say) are hit too
GROUP_BYTES = 64
PATTERN_GROUPS = [("and", 1), ("and", 2), ("or", 2), ("and", 4), ("or", 4), ("and", 8), ("or", 8), ("and", 1)]
PATTERN_MASK = (1 << (GROUP_BYTES * 8 * len(PATTERN_GROUPS))) - 1


def fail(message):
    print(f"eco_patch: {message}", file=sys.stderr)
    sys.exit(1)


# LIBRARY PINS
def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


# NETLIST
class Netlist:
    def __init__(self, path, directions):
        self.ports = {}                # port bit -> direction
        self.cells = {}                # instance -> (master, {pin bit: net})
        self.inputs = {}               # instance -> [(pin bit, net)], sorted
        self.drivers = {}              # net -> (instance, pin) or ("", port)
        self.loads = defaultdict(list)  # net -> [(instance, pin)]
        self.aliases = {}
        self.read(path, directions)

    def alias(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def read(self, path, directions):
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", open(path).read(), flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        widths = {}

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def reference():
            name = take()
            if name.startswith("\\"):
                return name[1:]
            if position < len(tokens) and tokens[position] == "[":
                take()
                index = take()
                if tokens[position] == ":":
                    fail(f"part select {name}[{index}:...] in {path}")
                take()
                return f"{name}[{index}]"
            return name

        def expression():
            if tokens[position] == "{":
                take()
                bits = []
                while tokens[position] != "}":
                    bits.extend(expression())
                    if tokens[position] == ",":
                        take()
                take()
                return bits
            if tokens[position] == ")":
                return []
            if "'" in tokens[position]:
                constant = take()
                width, value = constant.split("'")
                bits = bin(int(value[1:], 2 if value[0] in "bB" else 16))[2:].zfill(int(width))
                return [f"1'b{bit}" for bit in bits]
            name = reference()
            if name in widths and "[" not in name:
                high, low = widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        cells = []
        while position < len(tokens):
            word = take()
            if word in ("module", "endmodule"):
                while word == "module" and take() != ";":
                    pass
                continue
            if word in ("input", "output", "inout", "wire"):
                span = None
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    span = (high, low)
                while True:
                    name = reference()
                    if span:
                        widths[name] = span
                    if word != "wire":
                        bits = [f"{name}[{bit}]" for bit in range(min(span), max(span) + 1)] if span else [name]
                        for bit in bits:
                            self.ports[bit] = word
                    if take() == ";":
                        break
                continue
            if word == "assign":
                target = expression()
                take()
                source = expression()
                take()
                for left, right in zip(target, source):
                    self.aliases[left] = right
                continue
            master = word
            instance = reference()
            take()
            pins = {}
            while tokens[position] != ")":
                if take() == ".":
                    pin = take()
                    take()
                    bits = expression()
                    take()
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            take()
            take()
            cells.append((instance, master, pins))

        for instance, master, pins in cells:
            if master not in directions:
                fail(f"no LEF macro {master} for {instance}")
            pins = {pin: self.alias(net) for pin, net in pins.items()}
            self.cells[instance] = (master, pins)
            self.inputs[instance] = []
            for pin, net in sorted(pins.items()):
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
                    self.inputs[instance].append((pin, net))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("", port)

    def is_anchor(self, instance):
        master = self.cells[instance][0]
        return bool(SEQUENTIAL.match(master)) or "_ASAP7_75t_" not in master


# LAYOUT
# The routed layout's own netlist, read from its DEF. The flow has buffered, resized and split the
# synthesized gates, and an instance may even have swapped its function with an inverter pair, so a
# released gate is read only where the layout computes what the synthesized netlist does there.
class Layout(Netlist):
    CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

    def read(self, path, directions):
        masters = {}
        self.port_nets = {}
        section = None
        net = None
        for line in open(path):
            if line.startswith(("COMPONENTS", "PINS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = net = None
                continue
            words = line.split()
            if section == "COMPONENTS" and words and words[0] == "-":
                masters[words[1].replace("\\", "")] = words[2]
            elif section == "PINS" and words and words[0] == "-" and "DIRECTION" in words:
                if "SPECIAL" not in words:
                    self.ports[words[1].replace("\\", "")] = words[words.index("DIRECTION") + 1].lower()
            elif section == "NETS":
                text = line
                if words and words[0] == "-":
                    net = words[1].replace("\\", "")
                    text = line.split(None, 2)[2] if len(words) > 2 else ""
                if net is None:
                    continue
                stop = min([index for index in (text.find(" + "), text.find(";")) if index >= 0], default=None)
                for instance, pin in self.CONNECTION.findall(text if stop is None else text[:stop]):
                    instance = instance.replace("\\", "")
                    if instance == "PIN":
                        self.port_nets[pin.replace("\\", "")] = net
                        continue
                    master = masters[instance]
                    self.cells.setdefault(instance, (master, {}))[1][pin] = net
                    if directions.get(master, {}).get(pin) == "OUTPUT":
                        self.drivers[net] = (instance, pin)
                    else:
                        self.inputs.setdefault(instance, []).append((pin, net))
                        self.loads[net].append((instance, pin))
                if stop is not None:
                    net = None
        for instance in self.cells:
            self.inputs.setdefault(instance, []).sort()
        for port, direction in self.ports.items():
            if direction == "input" and port in self.port_nets:
                self.drivers[self.port_nets[port]] = ("", port)


def key(instance):
    return SUFFIX.sub("", instance)


def is_clock_pin(master, pin):
    return pin in ("CLK", "clk", "wclk", "rclk") or (master.startswith("ICG") and pin == "CLK")


# FUNCTIONS
def read_functions(lib_files):
    functions = {}
    for path in lib_files:
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        cell = pin = None
        for line in text.splitlines():
            match = CELL.match(line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = PIN_GROUP.match(line)
            if match:
                pin = match.group(1)
                continue
            match = PIN_FUNCTION.match(line)
            if match and cell and pin:
                python = re.sub(r"[A-Za-z_]\w*", lambda name: f"v[{name.group(0)!r}]", match.group(1))
                python = python.replace("!", "~").replace("*", "&").replace("+", "|")
                python = re.sub(r"(?<![\w'])1(?![\w'])", "-1", python)
                function = eval(f"lambda v: {python}")
                function.expression = re.sub(r"\s+", "", match.group(1))
                functions.setdefault(cell, {})[pin] = function
    return functions


# SIMULATION
# Both netlists are simulated on the same random words, which every anchor (register by name without
# its cell suffix, macro output, input port) draws from its own name. An endpoint whose word differs
# has changed. Equal words are not a proof: the equivalence check of the ECO netlist is.
class Simulation:
    def __init__(self, netlist, functions, fixed=None):
        self.netlist = netlist
        self.functions = functions
        self.values = dict(fixed or {})

    @staticmethod
    def random_word(name):
        stream = hashlib.shake_256(name.encode()).digest(GROUP_BYTES * sum(count for _, count in PATTERN_GROUPS))
        word = 0
        offset = 0
        for index, (operation, count) in enumerate(PATTERN_GROUPS):
            parts = [int.from_bytes(stream[offset + GROUP_BYTES * part:offset + GROUP_BYTES * (part + 1)], "little")
                     for part in range(count)]
            offset += GROUP_BYTES * count
            group = parts[0]
            for part in parts[1:]:
                group = group & part if operation == "and" else group | part
            word |= group << (index * GROUP_BYTES * 8)
        return word

    def of(self, net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.values:
                pending.pop()
                continue
            value, missing = self.compute(current)
            if missing:
                pending.extend(missing)
            else:
                self.values[current] = value
                pending.pop()
        return self.values[net]

    def compute(self, net):
        netlist = self.netlist
        if net.startswith("1'b"):
            return (PATTERN_MASK if net.endswith("1") else 0), []
        driver = netlist.drivers.get(net)
        if driver is None:
            return self.random_word("open " + net), []
        instance, pin = driver
        if instance == "":
            return self.random_word("port " + pin), []
        master, pins = netlist.cells[instance]
        if netlist.is_anchor(instance):
            return self.random_word(f"anchor {key(instance)} {pin}"), []
        inputs = netlist.inputs[instance]
        missing = [bit for _, bit in inputs if bit not in self.values]
        if missing:
            return None, missing
        function = self.functions.get(master, {}).get(pin)
        if function is None:
            fail(f"no function for {master}/{pin}")
        return function({name: self.values[bit] for name, bit in inputs}) & PATTERN_MASK, []


def endpoints(netlist):
    # Input pins of anchors, by anchor key, and output ports
    found = {}
    for instance, (master, pins) in netlist.cells.items():
        if not netlist.is_anchor(instance):
            continue
        for pin, net in netlist.inputs[instance]:
            found[(key(instance), pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("", port)] = getattr(netlist, "port_nets", {}).get(port, port)
    return found


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl(*words):
    return " ".join("{" + str(word) + "}" for word in words)


def common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="synthesized netlist of the released layout")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("patch", help="patch for the router, one Tcl list a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--endpoint", action="append", default=[],
                        help="register (without its cell suffix) or port to patch even if its logic looks unchanged")
    parser.add_argument("--layout", help="DEF of the released layout, whose gates the patch may read from")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    old = Netlist(args.released, directions)
    new = Netlist(args.patched, directions)
    functions = read_functions(args.lib)
    old_words = Simulation(old, functions)
    new_words = Simulation(new, functions)

    old_anchors = {key(name): name for name in old.cells if old.is_anchor(name)}
    new_anchors = {key(name): name for name in new.cells if new.is_anchor(name)}
    # A released register that the patched netlist no longer has is removed, and its scan successor
    # takes its scan input. A macro can't go.
    unused = sorted(set(old_anchors) - set(new_anchors))
    for name in unused:
        if not old.cells[old_anchors[name]][0].startswith(("DFF", "SDF")):
            fail(f"{old_anchors[name]} of the released netlist is gone and is no flop")
    added = set(new_anchors) - set(old_anchors)
    for name in sorted(added):
        if not new.cells[new_anchors[name]][0].startswith("DFF"):
            fail(f"new anchor {new_anchors[name]} is not a flop")
    renamed = {old_anchors[name]: new_anchors[name] for name in new_anchors
               if name in old_anchors and old_anchors[name] != new_anchors[name]}

    # FAN-IN WALKS
    def fan_in_any(net, memo, stop, test):
        # Whether test holds for a register or gate output in the fan-in of net, not walking past stop nets
        pending = [net]
        while pending:
            current = pending.pop()
            if current in memo:
                continue
            driver = new.drivers.get(current)
            if current in stop:
                memo[current] = test(current, None)
            elif driver is None or driver[0] == "":
                memo[current] = False
            elif new.is_anchor(driver[0]):
                memo[current] = test(current, driver[0])
            else:
                inputs = [bit for _, bit in new.inputs[driver[0]] if bit not in memo]
                if inputs:
                    pending.append(current)
                    pending.extend(inputs)
                    continue
                memo[current] = test(current, driver[0]) or any(memo[bit] for _, bit in new.inputs[driver[0]])
        return memo[net]

    def is_new_register(net, instance):
        return instance is not None and new.is_anchor(instance) and key(instance) in added

    reaches = {}

    def reaches_new(net):
        return fan_in_any(net, reaches, set(), is_new_register)

    # RELEASED GATES
    # Gates of the released layout by their simulated words. Nets that simulate as a constant are left
    # out, since random words tell little about them.
    layout = Layout(args.layout, directions) if args.layout else None
    if layout is not None and not layout.cells:
        fail(f"no cells in {args.layout}")
    layout_words = Simulation(layout, functions) if layout else None
    layout_anchors = {key(name): name for name in layout.cells if layout.is_anchor(name)} if layout else {}

    def gates_by_word(words):
        gates = defaultdict(list)
        for net, (instance, pin) in sorted(layout.drivers.items()):
            if instance == "" or layout.is_anchor(instance):
                continue
            word = words.of(net)
            if word not in (0, PATTERN_MASK):
                gates[word].append((instance, pin, net))
        return gates

    # Equal words are not enough where a net differs only on rare inputs: a write decode is 0 in nearly
    # every random pattern, say. A match must also read exactly the same registers, macros and ports.
    def support(netlist, net, memo):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in memo:
                pending.pop()
                continue
            driver = netlist.drivers.get(current)
            if current.startswith("1'b"):
                memo[current] = frozenset()
            elif driver is None:
                memo[current] = frozenset({"open " + current})
            elif driver[0] == "":
                memo[current] = frozenset({"port " + driver[1]})
            elif netlist.is_anchor(driver[0]):
                memo[current] = frozenset({f"{key(driver[0])} {driver[1]}"})
            else:
                inputs = [bit for _, bit in netlist.inputs[driver[0]] if bit not in memo]
                if inputs:
                    pending.extend(inputs)
                    continue
                memo[current] = frozenset().union(*(memo[bit] for _, bit in netlist.inputs[driver[0]]))
            pending.pop()
        return memo[net]

    # A match is then proved by simulating both cones over every value of their inputs, which one word
    # holds for up to 12 inputs.
    pattern_count = GROUP_BYTES * 8 * len(PATTERN_GROUPS)
    exact_inputs = pattern_count.bit_length() - 1
    input_words = [sum(1 << pattern for pattern in range(pattern_count) if pattern >> index & 1)
                   for index in range(exact_inputs)]

    def leaf_net(netlist, anchors, leaf):
        if leaf.startswith("port "):
            return leaf[5:]
        name, pin = leaf.rsplit(" ", 1)
        return netlist.cells[anchors[name]][1].get(pin) if name in anchors else None

    def proved_equal(net, gate_net, leaves, held):
        if len(leaves) > exact_inputs or any(leaf.startswith("open ") for leaf in leaves):
            return False
        new_values = {bit: 0 for bit in held}
        old_values = {}
        for index, leaf in enumerate(sorted(leaves)):
            new_leaf = leaf_net(new, new_anchors, leaf)
            old_leaf = leaf_net(layout, layout_anchors, leaf)
            if new_leaf is None or old_leaf is None:
                return False
            new_values[new_leaf] = input_words[index]
            old_values[old_leaf] = input_words[index]
        new_simulation = Simulation(new, functions, new_values)
        for cut_net, gate in cuts.items():
            old_values[gate[2]] = new_simulation.of(cut_net)
        return new_simulation.of(net) == Simulation(layout, functions, old_values).of(gate_net)

    new_support = {}
    old_support = {}
    def first_match(gates, net, net_support, held=()):
        for gate in gates:
            if support(layout, gate[2], old_support) != net_support:
                continue
            # Wider cones rest on their words and the equivalence check of the ECO netlist
            if len(net_support) > exact_inputs and not held:
                return gate
            if proved_equal(net, gate[2], net_support, held):
                return gate
        return None

    # CUT NETS
    # A patched net that reads a new register, but does what a released gate's output did while the new
    # registers hold 0, is cut: the copy of its driver takes that gate's place on the released net, whose
    # loads keep their wires and logic. A changed BIST start, say, then leaves the BIST's own logic as it
    # is. Only the first such net on each path is cut.
    cuts = {}
    if layout:
        new_outputs = [net for net, (instance, _) in new.drivers.items()
                       if instance and new.is_anchor(instance) and key(instance) in added]
        held_words = Simulation(new, functions, {net: 0 for net in new_outputs})
        held_support = {net: frozenset() for net in new_outputs}
        released_gates = gates_by_word(layout_words)
        candidates = {}
        taken = set()
        for net, (instance, _) in sorted(new.drivers.items()):
            if instance == "" or new.is_anchor(instance) or not reaches_new(net):
                continue
            gates = released_gates.get(held_words.of(net), [])
            gate = first_match(gates, net, support(new, net, held_support), new_outputs) if gates else None
            if gate and gate[0] not in taken and new_words.of(net) != layout_words.of(gate[2]):
                candidates[net] = gate
                taken.add(gate[0])
        upstream = {}
        for net in sorted(candidates):
            driver = new.drivers[net][0]
            if not any(fan_in_any(bit, upstream, set(), lambda current, _: current in candidates)
                       for _, bit in new.inputs[driver]):
                cuts[net] = candidates[net]

    # The released layout with the patched function on every cut net, by which released gates behind a
    # cut are judged too
    released = layout if layout else old
    cut_words = Simulation(released, functions, {gate[2]: new_words.of(net) for net, gate in cuts.items()})
    old_support = {gate[2]: support(new, net, new_support) for net, gate in cuts.items()}
    reaches_uncut = {}

    def reaches_new_uncut(net):
        return fan_in_any(net, reaches_uncut, set(cuts), lambda current, instance: current not in cuts
                          and is_new_register(current, instance))

    # CHANGED ENDPOINTS
    # An endpoint has changed where its simulation differs from the released one with the cuts made, or
    # where its logic reads a new register other than through a cut
    old_endpoints = endpoints(released)
    synth_endpoints = endpoints(old)
    new_endpoints = endpoints(new)
    changed = []
    forced = set(args.endpoint)
    for endpoint, net in sorted(new_endpoints.items()):
        anchor, pin = endpoint
        master = new.cells[new_anchors[anchor]][0] if anchor else ""
        if anchor in added:
            if not is_clock_pin(master, pin):
                changed.append(endpoint)
            continue
        if endpoint not in old_endpoints:
            fail(f"endpoint {anchor}/{pin} has no counterpart in the released netlist")
        if not anchor and pin.startswith("scan_out"):
            # The chains end there in the layout, and the RTL ties them low
            same = old_words.of(synth_endpoints[endpoint]) == new_words.of(net)
        else:
            same = cut_words.of(old_endpoints[endpoint]) == new_words.of(net) and not reaches_new_uncut(net)
        if is_clock_pin(master, pin):
            if not same:
                fail(f"the clock of {anchor} changes, which the ECO can't follow")
            continue
        if not same or (anchor or pin) in forced:
            changed.append(endpoint)

    # REUSED GATES
    # A net of a changed cone that reads no new register other than through a cut, and simulates like a
    # released gate's output with the cuts made, is read from that gate instead of copied
    gates_after_cuts = gates_by_word(cut_words) if layout else {}

    def released_gate(net):
        if net in cuts:
            return cuts[net]
        if not gates_after_cuts or reaches_new_uncut(net):
            return None
        gates = gates_after_cuts.get(new_words.of(net), [])
        return first_match(gates, net, support(new, net, new_support)) if gates else None

    # CONES
    # Each changed endpoint's fan-in and each cut net's driver are copied up to the anchors, the cut nets
    # and the reused gates, which the router finds by name
    cells = {}
    reused = set()

    def copy_name(instance):
        return "eco_" + instance.strip("_").replace("[", "_").replace("]", "").replace(".", "_")

    def net_reference(net, own=False):
        if net.startswith("1'b"):
            tie = f"eco_tie_{net[-1]}"
            reference = ("new", f"eco_net_tie_{net[-1]}")
            cells[tie] = ("TIEHIx1_ASAP7_75t_R" if net[-1] == "1" else "TIELOx1_ASAP7_75t_R",
                          {"H" if net[-1] == "1" else "L": reference})
            return reference
        driver = new.drivers.get(net)
        if driver is None:
            fail(f"net {net} has no driver in the patched netlist")
        instance, pin = driver
        if instance == "":
            return ("port", pin)
        if new.is_anchor(instance):
            return ("pin", db_name(instance), pin)
        gate = None if own else released_gate(net)
        if gate:
            reused.add(gate[0])
            return ("pin", db_name(gate[0]), gate[1])
        return ("new", "eco_net_" + net.strip("_").replace("[", "_").replace("]", "").replace(".", "_"))

    pending = [new_endpoints[endpoint] for endpoint in changed]
    for name in sorted(added):
        pending.extend(net for pin, net in new.inputs[new_anchors[name]] if not is_clock_pin("DFF", pin))
    seen = set()

    def copy_driver(net):
        instance = new.drivers[net][0]
        name = copy_name(instance)
        if name not in cells:
            master, pins = new.cells[instance]
            cells[name] = (master, {pin: net_reference(bit, own=bit == net and net in cuts)
                                    for pin, bit in pins.items()})
            pending.extend(bit for bit in pins.values() if bit != net)

    for net in sorted(cuts):
        copy_driver(net)
    while pending:
        net = pending.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        driver = new.drivers.get(net)
        if driver is None or driver[0] == "" or new.is_anchor(driver[0]) or released_gate(net):
            continue
        copy_driver(net)

    # NEW FLOPS
    # A new flop takes the clock net of the released flop that shares its clock in the patched netlist
    # and has the longest common name with it.
    clocks = defaultdict(list)
    for name in new_anchors.values():
        master, pins = new.cells[name]
        if master.startswith("DFF") and key(name) not in added and "CLK" in pins:
            clocks[pins["CLK"]].append(name)
    flops = []
    for anchor in sorted(added):
        name = new_anchors[anchor]
        master, pins = new.cells[name]
        neighbours = clocks.get(pins["CLK"], [])
        if not neighbours:
            fail(f"no released flop shares the clock of {name}")
        neighbour = max(sorted(neighbours), key=lambda other: common_prefix(other, name))
        connections = {pin: net_reference(bit) for pin, bit in pins.items() if pin != "CLK"}
        flops.append((name, master, neighbour, connections))

    # PATCH
    with open(args.patch, "w") as out:
        for old_name, new_name in sorted(renamed.items()):
            out.write(tcl("rename", db_name(old_name), db_name(new_name)) + "\n")
        for name, master, neighbour, connections in flops:
            pins = " ".join(tcl(pin, *reference) for pin, reference in sorted(connections.items()))
            out.write(tcl("flop", db_name(name), master, db_name(neighbour)) + " " + pins + "\n")
        for name, (master, connections) in sorted(cells.items()):
            pins = " ".join(tcl(pin, *reference) for pin, reference in sorted(connections.items()))
            out.write(tcl("cell", name, master) + " " + pins + "\n")
        for net, (instance, pin, _) in sorted(cuts.items()):
            out.write(tcl("driver", db_name(instance), pin, *net_reference(net, own=True)) + "\n")
        for name in unused:
            out.write(tcl("remove", db_name(old_anchors[name])) + "\n")
        for anchor, pin in changed:
            reference = net_reference(new_endpoints[(anchor, pin)])
            if anchor in added:
                continue
            if anchor:
                out.write(tcl("endpoint", "pin", db_name(new_anchors[anchor]), pin, *reference) + "\n")
            else:
                out.write(tcl("endpoint", "port", pin, *reference) + "\n")

    print(f"eco_patch: {len(changed)} changed endpoints, {len(added)} new flops, {len(cells)} cells, "
          f"{len(renamed)} registers renamed, {len(unused)} released registers removed, "
          f"{len(reused)} released gates read, {len(cuts)} released nets given a new driver")
    for net, (instance, pin, _) in sorted(cuts.items()):
        print(f"eco_patch: new driver for {instance}/{pin}")
    for name in unused:
        print(f"eco_patch: released register {old_anchors[name]} removed")
    for anchor, pin in changed:
        print(f"eco_patch: endpoint {new_anchors.get(anchor, anchor) + '/' if anchor else ''}{pin}")
    for name, master, neighbour, _ in flops:
        print(f"eco_patch: new flop {name} ({master}) on the clock of {neighbour}")


if __name__ == "__main__":
    main()
