#!/usr/bin/env python3
# ============================================================================
# cell_models.py: simulation models of a netlist's kit cells
# ============================================================================

import argparse
import os
import re
import sys

COMBINATIONAL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
)
SEQUENTIAL_FILE = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
SEQUENTIAL_CELLS = r"SDFH\w+|DFFHQN\w+|DLL\w+"
PRIMITIVES = ("altos_dff_err", "altos_dff", "altos_latch")
CLOCK_GATE_FILE = "tb/cells/ICGx1_ASAP7_75t_R.v"
CLOCK_GATE_CELL = "ICGx1_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="repeated for every netlist")
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = set()
    for netlist in args.netlist:
        used |= set(re.findall(r"^\s+(\w+_ASAP7_75t_(?:L|R|SL))\s", open(netlist).read(), re.M))

    # The kit ships RVT models only, and every flavour shares its function.
    bodies = {}
    for file_name in COMBINATIONAL_FILES:
        text = open(os.path.join(args.kit, file_name)).read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*(\(.*?^endmodule)", text, re.M | re.S):
            bodies[match.group(1)] = re.sub(r"^\s*specify.*?endspecify\s*$", "", match.group(2),
                                            flags=re.M | re.S)

    # Flip-flops and latches lose their timing section. Its checks drive the
    # delayed_* copies of the inputs, which would float, so the function reads
    # the inputs directly.
    text = open(os.path.join(args.kit, SEQUENTIAL_FILE)).read()
    sequential = re.compile(rf"^module\s+({SEQUENTIAL_CELLS})_ASAP7_75t_R\s*(\(.*?^endmodule)", re.M | re.S)
    for match in sequential.finditer(text):
        body = re.sub(r"^\s*// Timing.*?(?=^endmodule)", "", match.group(2), flags=re.M | re.S)
        body = re.sub(r"^\s*wire delayed_D, .*$", "", body, flags=re.M)
        bodies[match.group(1)] = re.sub(r"delayed_(D|SE|SI|CLK)\b", r"\1", body)
    primitives = [re.search(rf"^primitive {name} .*?^endprimitive", text, re.M | re.S).group(0)
                  for name in PRIMITIVES]

    # every clock gate size on the project's own gate model
    clock_gate = open(CLOCK_GATE_FILE).read()
    clock_gate = clock_gate[clock_gate.index(f"module {CLOCK_GATE_CELL}"):]

    models = []
    for name in sorted(used):
        base = re.match(r"(\w+)_ASAP7_75t_(?:L|R|SL)$", name).group(1)
        if name == CLOCK_GATE_CELL:
            continue
        if base.startswith("ICG"):
            models.append(clock_gate.replace(f"module {CLOCK_GATE_CELL}", f"module {name}"))
        elif base in bodies:
            models.append(f"module {name} {bodies[base]}\n")
        else:
            sys.exit(f"cell_models.py: no model for {name}")

    with open(args.out, "w") as handle:
        handle.write("`timescale 1ns / 1ps\n\n")
        handle.write("\n\n".join(primitives + models) + "\n")
    print(f"cell_models.py: {len(models)} cells written to {args.out}")


if __name__ == "__main__":
    main()
