#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py: netlist copy and eqcheck job file
# ============================================================================

import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--golden-top", help="the reference's top, if not --top")
parser.add_argument("--inputs", required=True, help="folder one below the job's")
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--clocks", required=True)
parser.add_argument("--constants", action="append", default=[])
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--wall", type=int, required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--control-rule", choices=["on", "off"])
parser.add_argument("--clock-gates", choices=["as_cells", "as_enables"])
parser.add_argument("--without-hints", action="store_true")
parser.add_argument("--reset", action="append", default=[])
parser.add_argument("--reset-cycles", type=int)
parser.add_argument("--settle-on", choices=["named", "golden_clock", "two_clocks", "each_clock"])
parser.add_argument("--unset-registers", choices=["fixed", "chosen_after_reset", "coupled", "unseen"])
parser.add_argument("--tie-enable", action="append", default=[], metavar="INSTANCE",
                    help="clock gate whose enable is tied high in the copy")
parser.add_argument("--shut-gate", action="append", default=[], metavar="INSTANCE",
                    help="clock gate whose enable is tied low in the copy")
args = parser.parse_args()

# ---------------------------------------------------------------------------
# Netlist copy without the removed outputs
# ---------------------------------------------------------------------------

# A removed output stays as a wire, so its drivers keep their load.
text = open(args.netlist).read()
header = re.search(r"module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    raise SystemExit(f"eqcheck_job: no module {args.top} in {args.netlist}")
ports = [name.strip() for name in header.group(1).split(",")]
for port in args.remove_port:
    if port not in ports:
        raise SystemExit(f"eqcheck_job: {args.top} has no port {port}")
kept = [name for name in ports if name not in args.remove_port]
body_start = header.end()
body = text[body_start:]
for port in args.remove_port:
    body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;",
                          lambda match: "wire" + (match.group(1) or "") + " " + port + ";",
                          body, count=1)
    if count != 1:
        raise SystemExit(f"eqcheck_job: no output declaration of {port}")
text = (text[:header.start()] + f"module {args.top} (" + ", ".join(kept) + ");"
        + body)

# ---------------------------------------------------------------------------
# Enables tied high or low, for the bad-input runs
# ---------------------------------------------------------------------------

ties = [(instance, "1'b1") for instance in args.tie_enable]
ties += [(instance, "1'b0") for instance in args.shut_gate]
for instance, level in ties:
    escaped = "\\" + instance if not re.fullmatch(r"\w+", instance) else instance
    cell = re.search(r"\n\s*\w+\s+" + re.escape(escaped) + r"\s*\((.*?)\);", text, re.S)
    if not cell:
        raise SystemExit(f"eqcheck_job: no instance {instance}")
    pins, count = re.subn(r"\.ENA\s*\([^)]*\)", f".ENA({level})", cell.group(1))
    if count != 1:
        raise SystemExit(f"eqcheck_job: {instance} has no enable pin")
    text = text[:cell.start(1)] + pins + text[cell.end(1):]

netlist_copy = os.path.join(args.inputs, "netlist.v")
with open(netlist_copy, "w") as handle:
    handle.write(text)

# ---------------------------------------------------------------------------
# Job file, paths from the job's folder
# ---------------------------------------------------------------------------

folder = os.path.basename(os.path.normpath(args.inputs))
constants = ", ".join(item.replace("=", ": ") for item in args.constants)
clocks = ", ".join(f"'{name}'" for name in args.clocks.split())
libraries = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
print(f"""input_paths:
  - ['{folder}/reference.v', '{folder}/reference.v.boxes']
  - ['{folder}/netlist.v', '{folder}/reference.v.boxes']
verilog_design1_top: '{args.golden_top or args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libraries}]
mode: replace
golden_x: free
coarse_cells: true
clock: [{clocks}]
constants: {{{constants}}}
report_json: 'report.json'
log_file: 'eqcheck_run.log'
budget_wall_s: {args.wall}
threads: {args.threads}""")
if not args.without_hints:
    print(f"hints: ['{folder}/stages']")
if args.control_rule:
    print(f"control_rule: {args.control_rule}")
if args.clock_gates:
    print(f"clock_gates: {args.clock_gates}")
if args.reset:
    print("reset: {" + ", ".join(item.replace("=", ": ") for item in args.reset) + "}")
if args.reset_cycles is not None:
    print(f"reset_cycles: {args.reset_cycles}")
if args.settle_on:
    print(f"settle_on: {args.settle_on}")
if args.unset_registers:
    print(f"unset_registers: {args.unset_registers}")
