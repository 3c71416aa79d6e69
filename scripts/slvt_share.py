#!/usr/bin/env python3
# ============================================================================
# slvt_share.py: standard cells of a DEF by threshold flavour
# ============================================================================

import argparse
import re
import sys

SLVT_LIMIT_PCT = 32.0
FLAVOURS       = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL_NAME      = re.compile(r"_ASAP7_75t_([A-Za-z]+)$")
PHYSICAL       = re.compile(r"(TAPCELL|FILLER|DECAP)")
MACROS         = r"fakeregfile_\w+|ilb_port_group"


class InputError(Exception):
    pass


def read_masters(path):
    masters = {}
    design = None
    declared = None
    section = False
    read = 0
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN" and len(words) >= 2:
            design = words[1]
        elif words[0] == "COMPONENTS" and len(words) >= 2:
            section = True
            declared = int(words[1])
        elif section and words[:2] == ["END", "COMPONENTS"]:
            break
        elif section and words[0] == "-" and len(words) >= 3:
            masters[words[2]] = masters.get(words[2], 0) + 1
            read += 1
    if declared is None:
        raise InputError(f"{path} has no COMPONENTS section")
    if read != declared:
        raise InputError(f"{path}: read {read} components of {declared}")
    return design, masters


def count(masters, macros):
    flavours = {flavour: 0 for flavour in FLAVOURS}
    physical = 0
    blocks = {}
    unknown = {}
    for master, number in masters.items():
        match = CELL_NAME.search(master)
        if match and PHYSICAL.match(master):
            physical += number
        elif match and match.group(1) in flavours:
            flavours[match.group(1)] += number
        elif not match and macros.fullmatch(master):
            blocks[master] = number
        else:
            unknown[master] = number
    return flavours, physical, blocks, unknown


def main():
    parser = argparse.ArgumentParser(
        description="Count the standard cells of a DEF's COMPONENTS by threshold flavour "
                    "(_ASAP7_75t_L, _R, _SL) and hold the SLVT share to a limit. Tap, filler "
                    "and decap cells are physical only and are left out of the count.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--max", type=float, default=SLVT_LIMIT_PCT,
                        help=f"SLVT limit in percent of standard cells (default {SLVT_LIMIT_PCT:g}, the "
                             "project's target of at most 32%% SLVT cells, as the README's table of "
                             "targets lists it)")
    parser.add_argument("--partition-def", action="append", default=[],
                        help="a hardened partition's DEF, whose cells are added once for every "
                             "instance of it, to give the share of the whole level")
    parser.add_argument("--macros", default=MACROS,
                        help=f"masters that are macros or partitions, not standard cells (default {MACROS})")
    args = parser.parse_args()

    try:
        design, masters = read_masters(args.def_file)
        partitions = [read_masters(path) for path in args.partition_def]
        macros = re.compile(args.macros)
    except (OSError, InputError, ValueError, re.error) as error:
        print(f"FAIL could not read the design: {error}")
        print("slvt_share: FAIL")
        return 1

    faults = 0
    flavours, physical, blocks, unknown = count(masters, macros)
    print(f"{design}: {args.def_file}")
    print(f"  physical cells left out  {physical:8d}  (TAPCELL, FILLER, DECAP)")
    for master, number in sorted(blocks.items()):
        print(f"  macro or partition       {number:8d}  {master}")

    # partitions' cells, once an instance
    for name, partition_masters in partitions:
        instances = masters.get(name, 0)
        if not instances:
            print(f"FAIL {name} has no instance in {design}")
            faults += 1
            continue
        inner, inner_physical, _, inner_unknown = count(partition_masters, macros)
        print(f"  partition {name} x {instances}: "
              + ", ".join(f"{FLAVOURS[flavour]} {number}" for flavour, number in inner.items()))
        for flavour in flavours:
            flavours[flavour] += instances * inner[flavour]
        for master, number in inner_unknown.items():
            unknown[master] = unknown.get(master, 0) + instances * number

    total = sum(flavours.values())
    for flavour, number in flavours.items():
        share = 100.0 * number / total if total else 0.0
        print(f"  {FLAVOURS[flavour]:<5} _ASAP7_75t_{flavour:<3}  {number:8d}  {share:5.1f}%")
    print(f"  standard cells           {total:8d}")

    if unknown:
        faults += 1
        print(f"FAIL {sum(unknown.values())} components of unknown flavour: "
              + ", ".join(f"{master} ({number})" for master, number in sorted(unknown.items())[:6]))
    if not total:
        faults += 1
        print("FAIL no standard cells")
        share = None
    else:
        share = 100.0 * flavours["SL"] / total
        passed = share <= args.max
        faults += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'} SLVT share {share:.1f}% "
              f"({flavours['SL']} of {total}), limit {args.max:g}%")

    print(f"slvt_share: {'FAIL' if faults else 'PASS'}" + (f" {share:.1f}%" if share is not None else ""))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
