#!/usr/bin/env python3
# ============================================================================
# cell_models.py: simulation models of a netlist's kit cells
# ============================================================================

import argparse
import os
import re
import sys

FLAVOURS = ("L", "R", "SL")
COMBINATIONAL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
)

# Verilator has no UDP tables, so the sequential cells get models of their own.
SCAN_FLOP = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
"""

CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  /* verilator lint_on LATCH */
  assign GCLK = CLK & enable_latch;
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = set(re.findall(r"^\s+(\w+_ASAP7_75t_(?:L|R|SL))\s", open(args.netlist).read(), re.M))

    # combinational bodies, by base name
    bodies = {}
    for file_name in COMBINATIONAL_FILES:
        text = open(os.path.join(args.kit, file_name)).read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*(\(.*?^endmodule)", text, re.M | re.S):
            body = re.sub(r"^\s*specify.*?endspecify\s*$", "", match.group(2), flags=re.M | re.S)
            bodies[match.group(1)] = body

    models = []
    for name in sorted(used):
        base, flavour = re.match(r"(\w+)_ASAP7_75t_(L|R|SL)$", name).groups()
        if base.startswith("SDFH"):
            models.append(SCAN_FLOP.format(name=name))
        elif base.startswith("ICG"):
            models.append(CLOCK_GATE.format(name=name))
        elif base in bodies:
            models.append("module " + name + " " + bodies[base] + "\n")
        else:
            sys.exit(f"cell_models.py: no model for {name}")

    with open(args.out, "w") as handle:
        handle.write("`timescale 1ns / 1ps\n\n")
        handle.write("\n".join(models))
    print(f"cell_models.py: {len(models)} cells written to {args.out}")


if __name__ == "__main__":
    main()
