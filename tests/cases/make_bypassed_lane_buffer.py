#!/usr/bin/env python3
# ============================================================================
# make_bypassed_lane_buffer.py: top netlist with one lane buffer bypassed
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/ilb_cluster/8_final.v", help="the top's final netlist")
    parser.add_argument("--port", default="lane_key[0]", help="lane port bit whose buffer is removed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()

    # the port's lane buffer, on either side of it
    buffer = re.compile(r"^ *(?P<cell>\w+) +(?P<name>lane_buffer\S*) *\(\.A\((?P<input>[^()\s]+) *\),"
                        r"\s*\.Y\((?P<output>[^()\s]+) *\)\);\n", re.M)
    found = [match for match in buffer.finditer(text) if args.port in (match["input"], match["output"])]
    if len(found) != 1:
        sys.exit(f"{len(found)} lane buffers on {args.port} in {args.netlist}, one expected")
    match = found[0]
    net = match["output"] if match["input"] == args.port else match["input"]
    text = text[:match.start()] + text[match.end():]

    # the partition pin onto the port
    text, declarations = re.subn(r"^ *wire +" + re.escape(net) + r" *;\n", "", text, flags=re.M)
    reference = re.compile(r"(?<=[({,\s])" + re.escape(net) + r"(?=[\s),}])")
    text, pins = reference.subn(lambda _: args.port, text)
    if declarations != 1 or pins != 1:
        sys.exit(f"{net} has {declarations} declarations and {pins} other pins, one of each expected")

    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"{args.out}: {match['cell']} {match['name']} removed, {net} replaced by {args.port}")


if __name__ == "__main__":
    main()
