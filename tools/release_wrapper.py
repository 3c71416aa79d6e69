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
args = parser.parse_args()

ports = json.load(open(args.ports))["modules"][args.unit]["ports"]
for name in args.add_input:
    if name in ports:
        raise SystemExit(f"release_wrapper: {args.unit} already has a port {name}")

# ---------------------------------------------------------------------------
# Header and instance
# ---------------------------------------------------------------------------

# Every port is a whole vector from bit 0, so the bits keep their names.
declarations = []
connections = []
for name, port in ports.items():
    width = len(port["bits"])
    bits = f" [{width - 1}:0]" if width > 1 else ""
    declarations.append(f"  {port['direction']}{bits} {name}")
    connections.append(f"    .{name} ({name})")

# The added inputs are read by nothing.
for name in args.add_input:
    declarations.append(f"  input {name}")

print(f"module {args.wrapper} (")
print(",\n".join(declarations))
print(");\n")
print(f"  {args.unit} u_release (")
print(",\n".join(connections))
print("  );\n")
print("endmodule")
