#!/usr/bin/env python3
# ============================================================================
# check_port_buffers.py: top ports buffered inside their partitions
# ============================================================================

import argparse
import collections
import os
import re
import sys

# The kit's hold buffers (HB*) are plain buffers too (Y = A), and repair
# resizes many port buffers to them, so both families are accepted.
BUFFER_PREFIXES = ("BUF", "HB")
BUFFER_PINS     = {"input": "A", "output": "Y"}
SUPPLY_NETS     = ("VDD", "VSS")
DETAIL_LINES    = 5

TOKEN        = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\d+|\S", re.S)
IDENTIFIER   = re.compile(r"[A-Za-z_][\w$]*")
KEYWORDS     = {"module", "endmodule", "input", "output", "inout", "wire", "supply0", "supply1", "assign"}
DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1")


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.supplies = set()
        self.instances = []
        self.assigns = []

    def bits(self, refs):
        expanded = []
        for name, msb, lsb in refs:
            if msb is None:
                indices = self.ranges.get(name, [None])
            else:
                step = 1 if lsb >= msb else -1
                indices = range(msb, lsb + step, step)
            expanded += [(name, index) for index in indices]
        return expanded


def bit_name(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def identifier(token):
    if token.startswith("\\") and len(token) > 1:
        return token[1:]
    if IDENTIFIER.fullmatch(token) and token not in KEYWORDS:
        return token
    raise NetlistError(f"expected a name, found '{token}'")


def expect(tokens, i, token):
    if tokens[i] != token:
        raise NetlistError(f"expected '{token}', found '{tokens[i]}'")
    return i + 1


def parse_range(tokens, i):
    if tokens[i] != "[":
        return None, None, i
    msb = int(tokens[i + 1])
    if tokens[i + 2] == ":":
        lsb = int(tokens[i + 3])
        i += 2
    else:
        lsb = msb
    return msb, lsb, expect(tokens, i + 2, "]")


def parse_expression(tokens, i):
    if tokens[i] != "{":
        name = identifier(tokens[i])
        msb, lsb, i = parse_range(tokens, i + 1)
        return [(name, msb, lsb)], i
    refs = []
    while True:
        part, i = parse_expression(tokens, i + 1)
        refs += part
        if tokens[i] == "}":
            return refs, i + 1
        expect(tokens, i, ",")


def parse_statement(module, tokens):
    keyword = tokens[0]

    # declarations
    if keyword in DECLARATIONS:
        msb, lsb, i = parse_range(tokens, 1)
        while True:
            name = identifier(tokens[i])
            if msb is not None:
                step = 1 if lsb >= msb else -1
                module.ranges[name] = list(range(msb, lsb + step, step))
            if keyword in ("supply0", "supply1"):
                module.supplies.add(name)
            elif keyword != "wire":
                module.direction[name] = keyword
            if tokens[i + 1] == ";":
                return
            i = expect(tokens, i + 1, ",")

    # continuous assignments
    if keyword == "assign":
        left, i = parse_expression(tokens, 1)
        right, i = parse_expression(tokens, expect(tokens, i, "="))
        expect(tokens, i, ";")
        module.assigns.append((left, right))
        return

    # cell instances, named connections only
    cell = identifier(tokens[0])
    name = identifier(tokens[1])
    pins = {}
    i = expect(tokens, 2, "(")
    while tokens[i] != ")":
        pin = identifier(tokens[expect(tokens, i, ".")])
        i = expect(tokens, i + 2, "(")
        refs = []
        if tokens[i] != ")":
            refs, i = parse_expression(tokens, i)
        pins[pin] = refs
        i = expect(tokens, i, ")")
        if tokens[i] == ",":
            i += 1
    expect(tokens, i + 1, ";")
    module.instances.append((cell, name, pins))


def read_netlist(path):
    if not os.path.isfile(path):
        raise NetlistError(f"no netlist at {path}")
    with open(path) as stream:
        tokens = [t for t in TOKEN.findall(stream.read()) if not t.startswith(("//", "/*"))]

    modules = []
    module = None
    i = 0
    while i < len(tokens):
        if tokens[i] == "endmodule" and module:
            module = None
            i += 1
            continue
        try:
            end = tokens.index(";", i) + 1
        except ValueError:
            end = len(tokens)
        statement = tokens[i:end]
        try:
            if statement[0] == "module" and module is None:
                module = Module(identifier(statement[1]))
                modules.append(module)
                j = expect(statement, 2, "(")
                while True:
                    module.ports.append(identifier(statement[j]))
                    if statement[j + 1] == ")":
                        break
                    j = expect(statement, j + 1, ",")
                expect(statement, j + 2, ";")
            elif module is None:
                raise NetlistError("outside a module")
            else:
                parse_statement(module, statement)
        except (NetlistError, IndexError, ValueError) as error:
            text = " ".join(statement[:12]) + (" ..." if len(statement) > 12 else "")
            raise NetlistError(f"unparsed statement in {path}: {text} ({error})")
        i = end

    if len(modules) != 1 or module is not None:
        raise NetlistError(f"{path} must hold exactly one complete module, found {len(modules)}")
    return modules[0]


# ---------------------------------------------------------------------------
# Connectivity of the port nets
# ---------------------------------------------------------------------------

class Ports:
    def __init__(self, module):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            left, right = module.bits(left), module.bits(right)
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
            for a, b in zip(left, right):
                a, b = self.root(a), self.root(b)
                if a != b:
                    self.alias[a] = b

        # port bits, grouped by net
        self.bits = []
        self.skipped = 0
        self.on_net = collections.defaultdict(list)
        for name in module.ports:
            if name not in module.direction:
                raise NetlistError(f"port {name} of {module.name} has no direction")
            if name in SUPPLY_NETS or name in module.supplies:
                self.skipped += 1
                continue
            for bit in module.bits([(name, None, None)]):
                self.bits.append(bit)
                self.on_net[self.root(bit)].append(bit)

        # cell pins on those nets
        self.loads = collections.defaultdict(list)
        for index, (cell, name, pins) in enumerate(module.instances):
            for pin, refs in pins.items():
                for position, bit in enumerate(module.bits(refs)):
                    net = self.root(bit)
                    if net in self.on_net:
                        self.loads[net].append((index, pin, position))

    def root(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def describe(self, load):
        cell, name, pins = self.module.instances[load[0]]
        return f"{cell} {name}.{load[1]}"


def partition_verdict(partition, bit):
    direction = partition.module.direction[bit[0]]
    net = partition.root(bit)
    loads = partition.loads[net]
    others = [bit_name(other) for other in partition.on_net[net] if other != bit]
    wanted = BUFFER_PINS.get(direction)
    if wanted and len(loads) == 1 and not others:
        cell, name, pins = partition.module.instances[loads[0][0]]
        if cell.startswith(BUFFER_PREFIXES) and loads[0][1] == wanted:
            if set(pins) != set(BUFFER_PINS.values()):
                raise NetlistError(f"buffer {name} ({cell}) has pins {sorted(pins)}")
            return cell, None
    found = ", ".join([partition.describe(load) for load in loads[:3]] + others[:2]) or "nothing"
    return None, f"{len(loads)} cell pins and {len(others)} ports on its net ({found})"


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def check(top, partition):
    faults = collections.defaultdict(list)
    verdicts = {}
    buffers = collections.Counter()
    groups = set()
    checked = on_top_cells = 0

    for bit in top.bits:
        net = top.root(bit)
        loads = top.loads[net]
        others = [other for other in top.on_net[net] if other != bit]
        hits = [load for load in loads if top.module.instances[load[0]][0] == partition.module.name]
        direction = top.module.direction[bit[0]]

        if direction == "inout":
            faults["top port bits are inout and can't be classified"].append(bit_name(bit))
            continue
        if not hits:
            if loads:
                on_top_cells += 1
            else:
                faults["top port bits reach no cell"].append(bit_name(bit))
            continue
        if len(loads) != 1 or others:
            found = ", ".join([top.describe(load) for load in loads[:3]] + [bit_name(o) for o in others[:2]])
            faults["top port bits share a partition pin's net"].append(f"{bit_name(bit)}: {found}")
            continue

        # the partition pin behind the port
        index, pin, position = hits[0]
        instance = top.module.instances[index][1]
        width = len(top.module.bits(top.module.instances[index][2][pin]))
        pin_bits = partition.module.bits([(pin, None, None)]) if pin in partition.module.direction else []
        if len(pin_bits) != width:
            faults["partition pins connected at the wrong width"].append(f"{instance}/{pin}")
            continue
        pin_bit = pin_bits[position]
        where = f"{bit_name(bit)} -> {instance}/{bit_name(pin_bit)}"
        if partition.module.direction[pin] != direction:
            faults["top port bits reach a partition pin of the other direction"].append(where)
            continue

        if pin_bit not in verdicts:
            verdicts[pin_bit] = partition_verdict(partition, pin_bit)
        cell, problem = verdicts[pin_bit]
        if problem:
            faults[f"top port bits reach a partition {direction} without its own buffer"].append(f"{where}: {problem}")
            continue
        checked += 1
        groups.add(instance)
        buffers[cell] += 1

    # report
    if not faults and checked == 0:
        print("PORT BUFFERS FAIL: no top port bit reaches a partition pin")
        return 1
    for reason, items in faults.items():
        print(f"PORT BUFFERS FAIL: {len(items)} {reason}")
        for item in items[:DETAIL_LINES]:
            print(f"  {item}")
        if len(items) > DETAIL_LINES:
            print(f"  ... and {len(items) - DETAIL_LINES} more")
    if faults:
        return 1

    print("buffers: " + ", ".join(f"{cell} {count}" for cell, count in sorted(buffers.items())))
    print(f"PORT BUFFERS PASS: {checked} port bits checked through {len(groups)} partitions, "
          f"{on_top_cells} port bits on top cells, {len(top.bits)} bits in {len(top.module.ports) - top.skipped} ports"
          f" ({top.skipped} supply ports skipped)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/ilb_cluster/8_final.v", help="the top's final netlist")
    parser.add_argument("--partition", default="build/ilb_port_group/8_final.v",
                        help="the partition's final netlist")
    args = parser.parse_args()

    try:
        top = read_netlist(args.top)
        partition = read_netlist(args.partition)
        return check(Ports(top), Ports(partition))
    except NetlistError as error:
        print(f"PORT BUFFERS FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
