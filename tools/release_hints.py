#!/usr/bin/env python3
# ============================================================================
# release_hints.py: eqcheck hint file from a template
# ============================================================================

import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="the candidate, as the job reads it")
parser.add_argument("--template", required=True)
parser.add_argument("--output", required=True, help="folder of hints.lec")
parser.add_argument("--golden", help="the reference, whose registers a pairs line maps")
parser.add_argument("--golden-scope", default="", help="instance path of the unit in the reference")
parser.add_argument("--unit", help="module of the unit in the candidate, if a wrapper holds it")
parser.add_argument("--candidate-scope", default="", help="instance path of the unit in the candidate")
args = parser.parse_args()

# ---------------------------------------------------------------------------
# Register bits and their output nets
# ---------------------------------------------------------------------------

# Every flip-flop of the kit that synthesis uses here has QN alone, so a word
# built from these nets holds the complement of the register. The templates
# are written for that.
text = open(args.netlist).read()
if args.unit:
    body = re.search(r"\nmodule\s+" + re.escape(args.unit) + r"\s*\(.*?\nendmodule", text, re.S)
    if not body:
        raise SystemExit(f"release_hints: no module {args.unit} in {args.netlist}")
    text = body.group(0)
outputs = {}
for match in re.finditer(r"\n\s*(DFF\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
    cell, instance, pins = match.groups()
    pin = re.search(r"\.(QN?)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", pins)
    if not pin or pin.group(1) != "QN":
        raise SystemExit(f"release_hints: {instance} ({cell}) has no QN output")
    name = re.sub(r"\$_\w+$", "", instance.lstrip("\\"))
    outputs[args.candidate_scope + name] = args.candidate_scope + pin.group(2).strip()


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def expand(pattern):
    names = [args.candidate_scope + pattern]
    while any("{" in name for name in names):
        grown = []
        for name in names:
            brace = re.search(r"\{(\d+)\.\.(\d+)\}", name)
            if not brace:
                raise SystemExit(f"release_hints: cannot read {pattern}")
            for index in range(int(brace.group(1)), int(brace.group(2)) + 1):
                grown.append(name[:brace.start()] + str(index) + name[brace.end():])
        names = grown
    bits = []
    for name in names:
        if "*" in name:
            shape = re.compile(re.escape(name).replace(r"\*", r"\d+") + r"$")
            found = sorted((bit for bit in outputs if shape.match(bit)), key=natural)
        else:
            found = [name] if name in outputs else []
        if not found:
            raise SystemExit(f"release_hints: no register bit matches {name}")
        bits += found
    return " ".join(f"B:{outputs[bit]}" for bit in bits)


# ---------------------------------------------------------------------------
# Registers of the reference
# ---------------------------------------------------------------------------

# The reference holds word-level flip-flops, one output net for each.
golden_bits = set()
if args.golden:
    reference = open(args.golden).read()
    for match in re.finditer(r"\\\$\w*dff\w*\s+#\((.*?)\n\s*\)\s*\S+\s*\((.*?)\n\s*\);", reference, re.S):
        parameters, pins = match.groups()
        width = re.search(r"\.WIDTH\(32'd(\d+)\)", parameters)
        output = re.search(r"\.Q\(\\(\S+)\s*(\[(\d+):(\d+)\])?\s*\)", pins)
        if not width or not output:
            continue
        if output.group(2):
            low, high = int(output.group(4)), int(output.group(3))
        else:
            low, high = 0, int(width.group(1)) - 1
        if int(width.group(1)) == 1 and not output.group(2):
            golden_bits.add(output.group(1))
        else:
            golden_bits.update(f"{output.group(1)}[{index}]" for index in range(low, high + 1))


def pairs():
    """Maps every register bit of the candidate to its namesake in the reference."""
    groups = {}
    for bit in sorted(outputs, key=natural):
        golden = args.golden_scope + bit[len(args.candidate_scope):]
        if golden in golden_bits:
            groups.setdefault(re.sub(r"\[\d+\]$", "", bit), []).append((bit, golden))
    lines = []
    for number, (base, bits) in enumerate(groups.items()):
        lines.append(f"# {base}")
        lines.append(f"word pair_{number}_b = " + " ".join(f"B:{outputs[bit]}" for bit, _ in bits))
        lines.append(f"word pair_{number}_a = " + " ".join(f"A:{golden}" for _, golden in bits))
        lines.append(f"map pair_{number}_b = ~pair_{number}_a")
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------------------
# Template with the nets filled in
# ---------------------------------------------------------------------------

lines = []
for line in open(args.template):
    if line.strip() == "pairs":
        lines.append(pairs())
    else:
        lines.append(re.sub(r"@\(([^)]*)\)", lambda match: expand(match.group(1)), line))

os.makedirs(args.output, exist_ok=True)
with open(os.path.join(args.output, "hints.lec"), "w") as handle:
    handle.write("".join(lines))
