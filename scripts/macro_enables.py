#!/usr/bin/env python3
import argparse
import sys

MACRO_COUNT = 24
DEPTH = {"queue": 32, "rob": 64}  # rows of fakeregfile_32x46 and fakeregfile_64x64
KIND_BY_WIDTH = {46: "queue", 64: "rob"}


def fail(message):
    print(f"MACRO ENABLES FAIL: {message}")
    sys.exit(1)


def read_header(handle, dut_scope):
    """Map each VCD identifier to the signals it carries: vclk of the design, and each macro's pins."""
    scope = []
    signals = {}
    widths = {}
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            path = ".".join(scope)
            if path == dut_scope and name == "vclk":
                signals.setdefault(code, []).append(("vclk", None))
            elif path.startswith(dut_scope + ".") and scope[-1].endswith("u_macro"):
                macro = path[len(dut_scope) + 1:]
                if name in ("wen_in", "ren_in"):
                    signals.setdefault(code, []).append((name, macro))
                elif name == "wdata_in":
                    widths[macro] = width
        elif words[0] == "$enddefinitions":
            return signals, widths
    fail("the VCD header does not end")


def count_accesses(path, dut_scope):
    with open(path) as handle:
        signals, widths = read_header(handle, dut_scope)
        macros = sorted(widths)
        if not any(kind == "vclk" for entries in signals.values() for kind, _ in entries):
            fail(f"no vclk of {dut_scope} in {path}")
        values = {}
        counts = {macro: {"wen_in": [0, 0], "ren_in": [0, 0]} for macro in macros}
        unknown = []
        cycles = 0
        clock_rose = False
        before = None

        # A rising vclk samples the enables as they were before that time step, since the
        # simulation has no delays and the macros' own enables change on the same edge.
        def sample(state):
            nonlocal cycles
            cycles += 1
            for macro in macros:
                for pin in ("wen_in", "ren_in"):
                    value = state.get((pin, macro), "x")
                    if value == "1":
                        counts[macro][pin][1] += 1
                    elif value == "0":
                        counts[macro][pin][0] += 1
                    else:
                        unknown.append((macro, pin))

        for line in handle:
            if line[0] == "#":
                if clock_rose and before is not None:
                    sample(before)
                clock_rose = False
                before = dict(values)
                continue
            if line[0] in "01xzXZ":
                value, code = line[0].lower(), line[1:].strip()
            elif line[0] in "bB":
                bits, code = line[1:].split()
                value = bits[-1].lower()
            else:
                continue
            for name, macro in signals.get(code, ()):
                if name == "vclk":
                    if values.get(("vclk", None)) == "0" and value == "1":
                        clock_rose = True
                    values[("vclk", None)] = value
                else:
                    values[(name, macro)] = value
        if clock_rose and before is not None:
            sample(before)
    return macros, widths, counts, cycles, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--run", required=True, choices=("idle", "workload", "quarter"))
    parser.add_argument("--scope", default="power_window_tb.bench.dut")
    args = parser.parse_args()

    macros, widths, counts, cycles, unknown = count_accesses(args.vcd, args.scope)

    # PRESENCE
    if len(macros) != MACRO_COUNT:
        fail(f"{len(macros)} macros with write and read enables found in {args.vcd}, expected {MACRO_COUNT}")
    if cycles < 100:
        fail(f"only {cycles} vclk cycles in {args.vcd}")
    for macro in macros:
        if widths[macro] not in KIND_BY_WIDTH:
            fail(f"{macro} has a {widths[macro]}-bit write port, which is neither macro type")

    # PER-MACRO COUNTS
    failures = []
    if unknown:
        first_macro, first_pin = unknown[0]
        failures.append(f"{len(unknown)} samples of an unknown enable, first {first_macro} {first_pin}")
    # A queue RAM that stays empty is bypassed, so under unit-stride full load it may see no access
    # at all. Only a stuck enable and unbalanced counts are faults there.
    print(f"{'macro':58} {'kind':6} {'writes':>7} {'reads':>7} {'cycles':>7}")
    for macro in macros:
        kind = KIND_BY_WIDTH[widths[macro]]
        writes = counts[macro]["wen_in"][1]
        reads = counts[macro]["ren_in"][1]
        print(f"{macro:58} {kind:6} {writes:7d} {reads:7d} {cycles:7d}")
        for pin in ("wen_in", "ren_in"):
            low, high = counts[macro][pin]
            if args.run == "idle" and high:
                failures.append(f"{macro} {pin} is high in {high} idle cycles")
            if args.run == "workload" and low == 0:
                failures.append(f"{macro} {pin} is high in every cycle of the full load")

        # Every row written is read once, so over any window the two counts differ by at most the
        # rows held at its ends. A read enable asserted without an access breaks this.
        if args.run != "idle" and abs(writes - reads) > DEPTH[kind]:
            failures.append(f"{macro} has {writes} writes and {reads} reads, more apart than its "
                            f"{DEPTH[kind]} rows")

    for kind in DEPTH:
        members = [macro for macro in macros if KIND_BY_WIDTH[widths[macro]] == kind]
        # Full rate is one write and one read in every cycle
        accesses = sum(counts[macro]["wen_in"][1] + counts[macro]["ren_in"][1] for macro in members)
        print(f"ACCESS {kind} {len(members)} {accesses / (2 * len(members) * cycles):.4f}")

    # VERDICT
    if failures:
        for failure in failures[:20]:
            print(f"  {failure}")
        fail(f"{len(failures)} faults in the {args.run} window")
    print(f"MACRO ENABLES PASS: {args.run}, {len(macros)} macros over {cycles} cycles")


if __name__ == "__main__":
    main()
