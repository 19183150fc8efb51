#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

FLAVOURS = ("L", "R", "SL")
CELL_NAME = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)\s+\S+\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)

# SEQUENTIAL CELLS
# The kit's sequential models take their data through the delayed_* nets of the timing checks, which
# nothing drives once specify blocks are off, and through table primitives that not every simulator
# reads. These cells are modelled behaviourally instead.
SCAN_FLOP = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule
"""

FLOP = """module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= ~D;
endmodule
"""

CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  reg enable_latched;

  always @(*)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
"""

# Tap, filler and decap cells have no logic ports
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

SEQUENTIAL = [
    (re.compile(r"^SDFHx\d+$"), SCAN_FLOP),
    (re.compile(r"^DFFHQNx\d+$"), FLOP),
    (re.compile(r"^ICGx[0-9p]+(DC)?$"), CLOCK_GATE),
]


def fail(message):
    print(f"cell_models: {message}", file=sys.stderr)
    sys.exit(1)


def read_kit(kit_dir):
    modules = {}
    files = sorted(kit_dir.glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        fail(f"no RVT cell models in {kit_dir}")
    for path in files:
        for match in MODULE.finditer(path.read_text()):
            modules[match.group(1)] = (match.group(2), match.group(3))
    return modules


def combinational_model(name, ports, body):
    # Keep the function and drop the timing section with its specify block
    body = re.sub(r"//\s*Timing.*?endspecify", "", body, flags=re.S)
    body = re.sub(r"specify.*?endspecify", "", body, flags=re.S)
    if re.search(r"altos_|delayed_|notifier", body):
        return None
    lines = [line.rstrip() for line in body.strip("\n").splitlines()]
    while lines and not lines[-1].strip():
        lines.pop()
    return f"module {name} ({ports});\n" + "\n".join(lines) + "\nendmodule\n"


def write_cell_set(path, sequential):
    # One instance of each sequential cell for the behaviour check, up to 64 of a kind
    ports = {"scan_flop": ".QN(scan_flop_qn[{index}]), .D(d), .SE(se), .SI(si), .CLK(clk)",
             "flop": ".QN(flop_qn[{index}]), .D(d), .CLK(clk)",
             "clock_gate": ".GCLK(gclk[{index}]), .ENA(ena), .SE(test_enable), .CLK(clk)"}
    outputs = {"scan_flop": "scan_flop_qn", "flop": "flop_qn", "clock_gate": "gclk"}
    lines = ["module cell_set (",
             "  input clk, d, se, si, ena, test_enable,",
             "  output [63:0] scan_flop_qn, flop_qn, gclk,",
             "  output [7:0] scan_flops, flops, clock_gates",
             ");"]
    for kind, names in sequential.items():
        if len(names) > 64:
            fail(f"more than 64 {kind} cells")
        lines.append("")
        lines.append(f"  assign {kind}s = 8'd{len(names)};")
        if len(names) < 64:
            lines.append(f"  assign {outputs[kind]}[63:{len(names)}] = '0;")
        for index, name in enumerate(names):
            lines.append(f"  {name} u_{kind}_{index} ({ports[kind].format(index=index)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def check_models(out_dir):
    simulator = shlex.split(os.environ.get("SIMULATOR", "")) + shlex.split(os.environ.get("SIMULATOR_NETLIST_OPTIONS", ""))
    if not simulator:
        fail("SIMULATOR is not set, so the models are unchecked")
    bench = Path(__file__).resolve().parent.parent / "tests" / "cell_models_tb.sv"
    log = out_dir / "cell_check.log"
    command = simulator + [str(out_dir / "cells.v"), str(out_dir / "cell_set.v"), str(bench)]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"model check did not run: {error}")
    log.write_text(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    last = lines[-1] if lines else ""
    if result.returncode != 0 or not last.startswith("CELL CHECK PASS"):
        print("\n".join(lines[-20:]), file=sys.stderr)
        fail(f"model check failed, exit status {result.returncode} (log {log})")
    print(f"cell_models: {last}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    # CELLS IN USE
    used = set()
    for netlist in args.netlists:
        path = Path(netlist)
        if not path.is_file():
            fail(f"netlist {netlist} not found")
        found = set(CELL_NAME.findall(path.read_text()))
        if not found:
            fail(f"no kit cells in {netlist}")
        used |= found

    # MODELS
    kit = read_kit(Path(args.kit))
    models = []
    missing = []
    sequential = {"scan_flop": [], "flop": [], "clock_gate": []}
    for base, flavour in sorted(used):
        name = f"{base}_ASAP7_75t_{flavour}"
        if PHYSICAL.match(base):
            models.append(f"module {name};\nendmodule\n")
            continue
        template = next((text for pattern, text in SEQUENTIAL if pattern.match(base)), None)
        if template:
            kind = {SCAN_FLOP: "scan_flop", FLOP: "flop", CLOCK_GATE: "clock_gate"}[template]
            sequential[kind].append(name)
            models.append(template.format(name=name))
            continue
        reference = kit.get(f"{base}_ASAP7_75t_R")
        model = combinational_model(name, *reference) if reference else None
        if model is None:
            missing.append(name)
        else:
            models.append(model)
    if missing:
        fail("no model for " + ", ".join(missing))

    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    (out_dir / "cells.v").write_text("`timescale 1ns/1ps\n\n" + "\n".join(models))
    (out_dir / "cells.txt").write_text("".join(f"{base}_ASAP7_75t_{flavour}\n" for base, flavour in sorted(used)))
    write_cell_set(out_dir / "cell_set.v", sequential)
    print(f"cell_models: {len(models)} cells written to {out_dir / 'cells.v'}")

    # BEHAVIOUR CHECK
    check_models(out_dir)


if __name__ == "__main__":
    main()
