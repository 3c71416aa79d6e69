#!/usr/bin/env python3
# ============================================================================
# vcd_pins.py: pin variables for a gate-level activity dump
# ============================================================================

# The simulator folds most cells into expressions and keeps only the nets, but
# the power tool reads activity by instance and pin. Each pin is declared here
# as one more variable with the identifier code of its net, so the value
# changes themselves are copied unchanged.

import argparse
import re
import shutil


def netlist_pins(netlist):
    text = open(netlist).read()
    body = text[text.index(");") + 2:]
    pins = {}
    for cell, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if cell in ("wire", "input", "output"):
            continue
        name = name.lstrip("\\")
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", connections):
            if net:
                pins.setdefault(name, []).append((pin, net))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="instances of the netlist, e.g. u_group*")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = netlist_pins(args.netlist)
    scope_pattern = re.compile(args.scope.replace("*", ".*") + "$")

    with open(args.vcd) as source, open(args.out, "w") as target:
        header = []
        for line in source:
            header.append(line)
            if "$enddefinitions" in line:
                break

        # nets and existing pin scopes of each instance of the netlist
        net_of = {(instance, pin): net for instance, connections in pins.items() for pin, net in connections}
        output = []
        stack = []
        nets = {}
        present = set()
        for line in header:
            fields = line.split()
            if fields[:2] == ["$scope", "module"]:
                stack.append(fields[2])
            elif fields[:1] == ["$upscope"]:
                if len(stack) >= 1 and scope_pattern.match(stack[-1]) and nets is not None:
                    for instance, connections in pins.items():
                        declarations = [f"  $var wire 1 {nets[net]} {pin} $end\n" for pin, net in connections
                                        if net in nets and (instance, pin) not in present]
                        if declarations:
                            output.append(f" $scope module {instance} $end\n")
                            output.extend(declarations)
                            output.append(" $upscope $end\n")
                    nets = {}
                    present = set()
                stack.pop()
            elif fields[:1] == ["$var"] and stack:
                if scope_pattern.match(stack[-1]) and fields[2] == "1":
                    nets[fields[4]] = fields[3]
                elif len(stack) >= 2 and scope_pattern.match(stack[-2]):
                    present.add((stack[-1], fields[4]))
                    net = net_of.get((stack[-1], fields[4]))
                    if net and fields[2] == "1":
                        nets.setdefault(net, fields[3])
            output.append(line)

        target.writelines(output)
        shutil.copyfileobj(source, target, 1 << 24)


if __name__ == "__main__":
    main()
