#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py: stand-alone SDC with mean arrivals as numbers
# ============================================================================

import argparse
import csv
import hashlib
import os
import re
import sys
import textwrap

parser = argparse.ArgumentParser(description="Write one mode's SDC for one corner that sources nothing.")
parser.add_argument("--sdc", required=True, help="committed constraints of the mode")
parser.add_argument("--arrival", required=True, help="table of handoff_arrival.tcl")
parser.add_argument("--corner", required=True)
parser.add_argument("--database", required=True, help="final database that the arrivals come from")
parser.add_argument("--spef", required=True, help="parasitics read with it")
parser.add_argument("--run", default="", help="run that made the database")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(text):
    sys.exit(f"handoff_sdc: {args.sdc}: {text}")


def comment(text):
    return textwrap.wrap(text, width=78, initial_indent="# ", subsequent_indent="# ",
                         break_long_words=False, break_on_hyphens=False)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

arrivals = {}
with open(args.arrival, newline="") as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        if row["corner"] != args.corner:
            fail(f"{args.arrival} holds corner {row['corner']}, not {args.corner}")
        arrivals[row["clock"]] = {
            "mean": float(row["mean_ps"]),
            "early": float(row["early_ps"]),
            "late": float(row["late_ps"]),
            "pin": row["reference_pin"],
        }
if not arrivals:
    fail(f"no clock in {args.arrival}")

source = f"{args.database} of run {args.run}" if args.run else args.database
source += f" (sha256 {sha256(args.database)})"

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

helper_source = re.compile(r"^\s*source\s+\S*/opt/signoff/\S+\s*$")
any_source = re.compile(r"^\s*source\b")
reference = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
# set_input_delay {*}$VAR [flags] VALUE OBJECTS, VALUE a number or a variable
delay = re.compile(r"^(\s*)(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)"
                   r"((?:\s+-(?:max|min|rise|fall|add_delay))*)"
                   r"\s+(-?\d+(?:\.\d+)?|\$(?:::)?\w+)(\s+\S.*)$")
title = re.compile(r"^# (\S+\.sdc): (.+)$")

with open(args.sdc) as handle:
    lines = handle.read().splitlines()
if len(lines) < 3 or not title.match(lines[1]):
    fail("no banner with the file name on its second line")

description = title.match(lines[1]).group(2)
output = [lines[0], f"# {os.path.basename(args.out)}: {description}, {args.corner} corner", lines[2], ""]
output += comment(
    f"Written by make handoff from {args.sdc} for the {args.corner} corner alone. Sign-off counts the "
    "port budgets from the register nearest each clock's mean arrival, at its late arrival for -max and "
    "its early arrival for -min. Here those arrivals stand as numbers in ps, added to input delays and "
    "taken from output delays, so the file sources nothing and reads in any SDC timer.")

references = {}
for number, line in enumerate(lines[3:], start=4):
    if helper_source.match(line):
        continue
    if any_source.match(line):
        fail(f"line {number} sources a file: {line.strip()}")

    found = reference.match(line)
    if found:
        variable, clock = found.groups()
        if clock not in arrivals:
            fail(f"line {number}: no arrival of {clock} in {args.arrival}")
        arrival = arrivals[clock]
        stem = variable[:-len("outside")] if variable.endswith("outside") else variable + "_"
        references[variable] = (clock, stem + "arrival")
        output += comment(
            f"{clock} at the {args.corner} corner, from {source} with {args.spef}. The register nearest "
            f"its mean arrival of {arrival['mean']:.3f} ps is {arrival['pin']}.")
        output.append(f"set {stem}arrival_late  {arrival['late']:.3f}")
        output.append(f"set {stem}arrival_early {arrival['early']:.3f}")
        continue

    found = delay.match(line)
    if found:
        indent, command, space, variable, flags, value, objects = found.groups()
        if variable not in references:
            fail(f"line {number} uses ${variable} before any mean arrival sets it")
        clock, name = references[variable]
        sides = [side for side in ("max", "min") if f"-{side}" in flags.split()]
        if len(sides) > 1:
            fail(f"line {number} sets -max and -min at once: {line.strip()}")
        sign = "+" if command == "set_input_delay" else "-"
        # a delay for both sides becomes one line a side, each with its own arrival
        for side in sides or ["max", "min"]:
            side_flags = flags if sides else f" -{side}{flags}"
            arrival = "late" if side == "max" else "early"
            output.append(f"{indent}{command}{space}-clock {clock}{side_flags} "
                          f"[expr {{{value} {sign} ${name}_{arrival}}}]{objects}")
        continue

    for variable in references:
        if re.search(r"\$\{?" + variable + r"\b", line):
            fail(f"line {number} uses ${variable} in a form that is not rewritten: {line.strip()}")
    if re.search(r"/opt/signoff|at_mean_arrival|mean_clock_arrival", line):
        fail(f"line {number} still needs the sign-off helper: {line.strip()}")
    output.append(line)

if not references:
    fail("no mean arrival reference to replace")

with open(args.out + ".tmp", "w") as handle:
    handle.write("\n".join(output) + "\n")
os.replace(args.out + ".tmp", args.out)
print(f"handoff_sdc: {args.out}: " + ", ".join(
    f"{clock} late {arrivals[clock]['late']:.3f} early {arrivals[clock]['early']:.3f} ps"
    for clock, _ in references.values()))
