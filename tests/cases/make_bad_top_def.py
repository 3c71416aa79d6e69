#!/usr/bin/env python3
# ============================================================================
# make_bad_top_def.py: cluster top DEF with injected floorplan faults
# ============================================================================

import argparse
import re
import sys

# Each fault is aimed at one rule of check_top_floorplan.py, and three more
# rules fail with them: the swap of u_group2 and u_group3 moves lanes 4 to 7
# off their partitions, and the lift lowers the band by as much, which leaves
# the lowest west pins beside the row.
SWAPPED     = ("u_group2", "u_group3")
SHIFTED     = ("u_group5", 10368)        # east on the origin grid, in DEF units: overlaps u_group6
LIFTED      = ("u_group6", 1000)         # north, off the south core edge
TURNED      = ("u_group7", "FN")
SOUTH_PIN   = "pipe_bus[0]"
HIGH_PIN    = ("cfg_req", "M8")
HIGH_WIRE   = "M8"

FAULTS = [
    f"{SWAPPED[0]} and {SWAPPED[1]} swapped (order, lane pins)",
    f"{SHIFTED[0]} moved {SHIFTED[1] / 1000:g} um east (channels)",
    f"{LIFTED[0]} lifted {LIFTED[1] / 1000:g} um (south edge, band, west pins)",
    f"{TURNED[0]} turned {TURNED[1]} (orientation)",
    f"{SOUTH_PIN} on the south edge (pipe pins)",
    f"{HIGH_PIN[0]} on {HIGH_PIN[1]} (pin layers)",
    f"one net routed on {HIGH_WIRE} (routing layers)",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the top's placed or final DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    placement = re.compile(r"^(\s*-\s+(\S+)\s+\S+.*?\+\s+(?:FIXED|PLACED)\s*\(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s*)(\S+)(.*)$")
    lines = open(args.def_file).read().split("\n")
    section = None
    origins = {}
    die_top = None

    # partition origins for the swap
    for line in lines:
        match = placement.match(line)
        if match and match.group(2) in SWAPPED:
            origins[match.group(2)] = (match.group(3), match.group(4))
        if line.startswith("DIEAREA"):
            die_top = int(re.findall(r"-?\d+", line)[-1])
    if len(origins) != 2 or die_top is None:
        print("make_bad_top_def: the DEF lacks the partitions or the die", file=sys.stderr)
        return 1

    injected = set()
    pin = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None

        if section == "COMPONENTS":
            match = placement.match(line)
            if match:
                head, name, x, y, middle, orient, tail = match.groups()
                if name in SWAPPED:
                    x, y = origins[SWAPPED[1] if name == SWAPPED[0] else SWAPPED[0]]
                    injected.add("swap " + name)
                if name == SHIFTED[0]:
                    x = str(int(x) + SHIFTED[1])
                    injected.add("shift")
                if name == LIFTED[0]:
                    y = str(int(y) + LIFTED[1])
                    injected.add("lift")
                if name == TURNED[0]:
                    orient = TURNED[1]
                    injected.add("turn")
                lines[index] = f"{head}{x} {y}{middle}{orient}{tail}"

        elif section == "PINS":
            if words[:1] == ["-"]:
                pin = words[1].replace("\\", "")
            if pin == SOUTH_PIN and re.search(r"\+\s+(?:FIXED|PLACED)", line):
                lines[index] = re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                      lambda m: f"( {m.group(1)} {die_top - int(m.group(2))} )", line, count=1)
                injected.add("south pin")
            if pin == HIGH_PIN[0] and "LAYER" in line:
                lines[index] = re.sub(r"LAYER\s+\S+", "LAYER " + HIGH_PIN[1], line)
                injected.add("pin layer")

        elif section == "NETS" and "wire" not in injected and words[:1] == ["-"] and line.rstrip().endswith(";"):
            # one straight segment in the band, across an unused stretch
            lines[index] = line.rstrip()[:-1].rstrip() + \
                f"\n      + ROUTED {HIGH_WIRE} ( 100000 250000 ) ( 120000 * ) ;"
            injected.add("wire")

    expected = {"swap " + SWAPPED[0], "swap " + SWAPPED[1], "shift", "lift", "turn",
                "south pin", "pin layer", "wire"}
    if injected != expected:
        print(f"make_bad_top_def: could not inject {sorted(expected - injected)}", file=sys.stderr)
        return 1
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"make_bad_top_def: wrote {args.out} with {len(FAULTS)} faults")
    for text in FAULTS:
        print(f"    {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
