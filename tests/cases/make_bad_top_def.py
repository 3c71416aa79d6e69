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
SWAPPED       = ("u_group2", "u_group3")
SHIFTED       = ("u_group5", 10368)      # east on the origin grid, in DEF units: overlaps u_group6
LIFTED        = ("u_group6", 1000)       # north, off the top of the strip
TURNED        = ("u_group7", "FN")
SOUTH_PIN     = "pipe_bus[0]"
HIGH_PIN      = ("cfg_req", "M8")
HIGH_WIRE     = "M8"

# Lane buffer faults in u_group0 and u_group1, which keep their place: one
# buffer 56 sites east of its pin, on its row's sites, and one port wired
# straight to its partition pin.
MOVED_BUFFER  = ("lane_descriptor[40]", 3024)
BYPASSED_PORT = "lane_key[300]"

FAULTS = [
    f"{SWAPPED[0]} and {SWAPPED[1]} swapped (order, lane pins)",
    f"{SHIFTED[0]} moved {SHIFTED[1] / 1000:g} um east (channels)",
    f"{LIFTED[0]} lifted {LIFTED[1] / 1000:g} um (south edge, band, west pins)",
    f"{TURNED[0]} turned {TURNED[1]} (orientation)",
    f"{SOUTH_PIN} on the south edge (pipe pins)",
    f"{HIGH_PIN[0]} on {HIGH_PIN[1]} (pin layers)",
    f"one net routed on {HIGH_WIRE} (routing layers)",
    "a row in the partitions' halo (strip)",
    f"the buffer of {MOVED_BUFFER[0]} moved {MOVED_BUFFER[1] / 1000:g} um east (lane buffers)",
    f"the buffer of {BYPASSED_PORT} removed, the port wired to its partition pin (lane buffers)",
]

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


# a row under a partition moved this far west (dbu) lies in the channel
CHANNEL_SHIFT = 1000


def clean(name):
    return name.replace("\\", "")


# first and last line, name and connections of each net statement
def net_statements(lines):
    inside = False
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["NETS"]:
            inside = True
            continue
        if words[:2] == ["END", "NETS"]:
            return
        if not inside or not words:
            continue
        if words[0] == "-":
            start, name, head, open_head = index, clean(words[1]), "", True
            line = line.split(None, 2)[2] if len(words) > 2 else ""
        if start is not None and open_head:
            part = re.split(r"[+;]", line)
            head += part[0]
            open_head = len(part) == 1
        if start is not None and line.rstrip().endswith(";"):
            yield start, index, name, [(clean(inst), clean(pin)) for inst, pin in CONNECTION.findall(head)]
            start = None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the top's floorplan, placed or final DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    placement = re.compile(r"^(\s*-\s+(\S+)\s+\S+.*?\+\s+(?:FIXED|PLACED)\s*\(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s*)(\S+)(.*)$")
    lines = open(args.def_file).read().split("\n")
    section = None
    origins = {}
    die_top = None

    # partition origins for the swap, the partition row's floor
    for line in lines:
        match = placement.match(line)
        if match and re.fullmatch(r"u_group\d+", match.group(2)):
            origins[match.group(2)] = (match.group(3), match.group(4))
        if line.startswith("DIEAREA"):
            die_top = int(re.findall(r"-?\d+", line)[-1])
    if not all(name in origins for name in SWAPPED) or die_top is None:
        print("make_bad_top_def: the DEF lacks the partitions or the die", file=sys.stderr)
        return 1
    row_floor = min(int(y) for x, y in origins.values())

    # the top strip row, repeated one row higher in the halo
    rows = [(int(match.group(2)), match) for match in
            (re.match(r"ROW\s+(?!partition_row)\S+\s+(\S+\s+-?\d+\s+)(-?\d+)\s+(\S+)(.*)$", line)
             for line in lines) if match]
    strip = [(y, match) for y, match in rows if y < row_floor]
    if len(strip) < 2:
        print("make_bad_top_def: the DEF has no strip rows", file=sys.stderr)
        return 1
    top_y, top_row = max(strip, key=lambda item: item[0])
    pitch = top_y - max(y for y, match in strip if y < top_y)
    flipped = {"N": "FS", "FS": "N"}.get(top_row.group(3), top_row.group(3))
    halo_row = f"ROW ROW_HALO {top_row.group(1)}{top_y + pitch} {flipped}{top_row.group(4)}"

    # the two lane ports' buffers and the nets around them
    nets = {}
    for first, last, name, pins in net_statements(lines):
        for pin in pins:
            nets[pin] = (first, last, name, pins)
    buffers = {}
    for port, side in ((MOVED_BUFFER[0], "A"), (BYPASSED_PORT, "A")):
        outside = nets.get(("PIN", port))
        found = [pin for pin in outside[3] if pin[1] == side and pin[0].startswith("lane_buffer")] if outside else []
        if len(found) != 1:
            print(f"make_bad_top_def: no lane buffer on {port}", file=sys.stderr)
            return 1
        buffers[port] = found[0][0]
    bypassed = buffers[BYPASSED_PORT]
    outside = nets[("PIN", BYPASSED_PORT)]
    inside = nets.get((bypassed, "Y"))
    target = [pin for pin in inside[3] if pin != (bypassed, "Y")] if inside else []
    if len(target) != 1:
        print(f"make_bad_top_def: {bypassed} drives {len(target)} pins, one expected", file=sys.stderr)
        return 1
    dropped = set(range(inside[0], inside[1] + 1))
    lines[outside[0]], replaced = re.subn(r"\(\s*" + re.escape(bypassed) + r"\s+A\s*\)",
                                          f"( {target[0][0]} {target[0][1]} )", lines[outside[0]])
    if replaced != 1:
        print(f"make_bad_top_def: {bypassed} is not on the first line of the {BYPASSED_PORT} net", file=sys.stderr)
        return 1

    injected = set()
    pin = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            if section in ("COMPONENTS", "NETS"):
                lines[index] = f"{section} {int(words[1]) - 1} ;"
        elif words[:1] == ["END"]:
            section = None

        if words[:1] == ["ROW"] and int(words[4]) == top_y and not words[1].startswith("partition_row"):
            lines[index] = line + "\n" + halo_row
            injected.add("halo row")

        # one row under a partition moved west into the channel beside it
        if words[:1] == ["ROW"] and words[1].startswith("partition_row") and "partition row" not in injected:
            words[3] = str(int(words[3]) - CHANNEL_SHIFT)
            lines[index] = " ".join(words)
            injected.add("partition row")

        if section == "COMPONENTS":
            if words[:2] == ["-", bypassed]:
                lines[index] = None
                injected.add("bypass")
                continue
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
                if name == buffers[MOVED_BUFFER[0]]:
                    x = str(int(x) + MOVED_BUFFER[1])
                    injected.add("move")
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

        elif section == "NETS" and index in dropped:
            lines[index] = None

        elif section == "NETS" and "wire" not in injected and words[:1] == ["-"] and line.rstrip().endswith(";"):
            # one straight segment in the band, across an unused stretch
            lines[index] = line.rstrip()[:-1].rstrip() + \
                f"\n      + ROUTED {HIGH_WIRE} ( 100000 250000 ) ( 120000 * ) ;"
            injected.add("wire")

    expected = {"swap " + SWAPPED[0], "swap " + SWAPPED[1], "shift", "lift", "turn", "partition row",
                "south pin", "pin layer", "wire", "halo row", "move", "bypass"}
    if injected != expected:
        print(f"make_bad_top_def: could not inject {sorted(expected - injected)}", file=sys.stderr)
        return 1
    with open(args.out, "w") as out:
        out.write("\n".join(line for line in lines if line is not None))
    print(f"make_bad_top_def: wrote {args.out} with {len(FAULTS)} faults")
    for text in FAULTS:
        print(f"    {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
