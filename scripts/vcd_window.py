#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    print(f"vcd_window: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd_in")
    parser.add_argument("vcd_out")
    parser.add_argument("--to-ns", type=float, required=True)
    args = parser.parse_args()

    # HEADER
    ns_per_tick = None
    header = []
    text = ""
    with open(args.vcd_in) as source:
        for line in source:
            header.append(line)
            text += line if "$timescale" in text or "$timescale" in line else ""
            if "$timescale" in text and "$end" in text and ns_per_tick is None:
                match = re.search(r"\$timescale\s+(\d+)\s*([a-z]+)\s+\$end", text)
                if not match or match.group(2) not in UNITS:
                    fail(f"unreadable timescale '{text.strip()}'")
                ns_per_tick = int(match.group(1)) * UNITS[match.group(2)]
            if line.startswith("$enddefinitions"):
                break
        else:
            fail(f"{args.vcd_in} has no complete header")
        if ns_per_tick is None:
            fail(f"{args.vcd_in} has no timescale")
        end_tick = round(args.to_ns / ns_per_tick)

        # CHANGES UP TO THE WINDOW'S END
        # The recorder turns the dump off just after the window, with every value set unknown.
        # Cut at the first time stamp at or after the end, so that those values never count.
        last_tick = None
        reached_end = False
        with open(args.vcd_out, "w") as target:
            target.writelines(header)
            for line in source:
                if line.startswith("#"):
                    tick = int(line[1:])
                    if tick >= end_tick:
                        reached_end = True
                        break
                    last_tick = tick
                target.write(line)
            target.write(f"#{end_tick}\n")

    if last_tick is None:
        fail(f"{args.vcd_in} has no change before {args.to_ns} ns")
    if not reached_end:
        fail(f"{args.vcd_in} ends before {args.to_ns} ns")
    print(f"vcd_window: {args.vcd_out} ends at {args.to_ns} ns")


if __name__ == "__main__":
    main()
