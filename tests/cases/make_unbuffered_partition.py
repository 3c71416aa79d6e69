#!/usr/bin/env python3
# ============================================================================
# make_unbuffered_partition.py: partition netlist with one input buffer bypassed
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/ilb_port_group/8_final.v", help="the partition's final netlist")
    parser.add_argument("--port", default="lane_key[0]", help="input port bit whose buffer is removed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()

    # the port's buffer
    buffer = re.compile(r"^ *(?P<cell>\w+) +(?P<name>\S+) *\(\.A\(" + re.escape(args.port)
                        + r"\),\s*\.Y\((?P<net>[^()\s]+) *\)\);\n", re.M)
    found = list(buffer.finditer(text))
    if len(found) != 1 or not found[0]["cell"].startswith(("BUF", "HB")):
        sys.exit(f"no single buffer on {args.port} in {args.netlist}")
    cell, name, net = found[0]["cell"], found[0]["name"], found[0]["net"]
    text = text[:found[0].start()] + text[found[0].end():]

    # its loads onto the port net
    text, declarations = re.subn(r"^ *wire +" + re.escape(net) + r" *;\n", "", text, flags=re.M)
    reference = re.compile(r"(?<=[({,\s])" + re.escape(net) + r"(?=[\s),}])")
    text, loads = reference.subn(lambda match: args.port, text)
    if declarations != 1 or loads == 0:
        sys.exit(f"{net} has {declarations} declarations and {loads} loads, expected one and some")

    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"{args.out}: {cell} {name} removed, {net} replaced by {args.port} at {loads} pins")


if __name__ == "__main__":
    main()
