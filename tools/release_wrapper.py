#!/usr/bin/env python3
# ============================================================================
# release_wrapper.py: release unit with the test enable added
# ============================================================================

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--ports", required=True, help="port list of gatesyn ports")
parser.add_argument("--unit", required=True)
parser.add_argument("--wrapper", required=True)
parser.add_argument("--add-input", action="append", default=[])
parser.add_argument("--pass-input", action="append", default=[],
                    help="an added input that the unit has too, for the netlist's wrapper")
parser.add_argument("--registered-reset", metavar="PORT",
                    help="reset that reaches the unit through one flip-flop on --clock")
parser.add_argument("--clock", default="clk")
parser.add_argument("--cells", action="store_true", help="write the wrapper in kit cells")
args = parser.parse_args()

ports = json.load(open(args.ports))["modules"][args.unit]["ports"]
for name in args.add_input:
    if name in ports:
        raise SystemExit(f"release_wrapper: {args.unit} already has a port {name}")
if args.registered_reset and args.registered_reset not in ports:
    raise SystemExit(f"release_wrapper: {args.unit} has no port {args.registered_reset}")

# ---------------------------------------------------------------------------
# Header and instance
# ---------------------------------------------------------------------------

# Every port is a whole vector from bit 0, so the bits keep their names.
declarations = []
connections = []
for name, port in ports.items():
    width = len(port["bits"])
    bits = f" [{width - 1}:0]" if width > 1 else ""
    declarations.append((port["direction"], bits, name))
    source = "unit_reset_n" if name == args.registered_reset else name
    connections.append(f"    .{name} ({source})")

# The added inputs are read by nothing, but for those that the netlist has.
for name in args.add_input:
    declarations.append(("input", "", name))
for name in args.pass_input:
    connections.append(f"    .{name} ({name})")

# The unit's reset comes from a flip-flop, as from ilb_reset in the top. A
# reset straight from a port could change at the clock edge and race the
# latch of a clock gate that it opens, which no register of the top does.
if args.cells:
    print(f"module {args.wrapper} ({', '.join(name for _, _, name in declarations)});")
    for direction, bits, name in declarations:
        print(f"  {direction}{bits} {name};")
    if args.registered_reset:
        print("  wire unit_reset_q_n;")
        print("  wire unit_reset_n;\n")
        print(f"  DFFHQNx1_ASAP7_75t_R \\unit_reset_reg  (\n    .QN(unit_reset_q_n),\n    .CLK({args.clock}),\n"
              f"    .D({args.registered_reset})\n  );")
        print("  INVx1_ASAP7_75t_R \\unit_reset_inv  (\n    .Y(unit_reset_n),\n    .A(unit_reset_q_n)\n  );\n")
else:
    print(f"module {args.wrapper} (")
    print(",\n".join(f"  {direction}{bits} {name}" for direction, bits, name in declarations))
    print(");\n")
    if args.registered_reset:
        print("  reg unit_reset_n;\n")
        print(f"  always @(posedge {args.clock}) begin\n    unit_reset_n <= {args.registered_reset};\n  end\n")

print(f"  {args.unit} u_release (")
print(",\n".join(connections))
print("  );\n")
print("endmodule")
