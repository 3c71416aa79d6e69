#!/usr/bin/env python3
# ============================================================================
# check_port_buffers.py: every top port on a buffer of its own
# ============================================================================

import argparse
import collections
import os
import re
import sys

# The kit's hold buffers (HB*) are plain buffers too (Y = A), and repair
# resizes many port buffers to them, so they count with buffers and inverters.
BUFFER_PREFIXES = ("BUF", "HB", "INV")
BUFFER_PINS     = {"input": ("A", "Y"), "output": ("Y", "A")}
SUPPLY_NETS     = ("VDD", "VSS")
DETAIL_LINES    = 5

# lane bus bits a partition, as the floorplan's lane_pin maps them
LANE_BUSES         = {"lane_descriptor": 256, "lane_key": 256, "lane_valid": 2, "lane_ready": 2}
LANE_BUFFER_PREFIX = "lane_buffer"
REQUIRED_SETTINGS  = ("partition_module", "partition_prefix", "lane_input_buffer", "lane_output_buffer")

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
        elif tokens[i] != ")":
            raise NetlistError(f"expected ',' or ')' after pin {pin}, found '{tokens[i]}'")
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
# Settings
# ---------------------------------------------------------------------------

def read_settings(path):
    if not os.path.isfile(path):
        raise NetlistError(f"no settings at {path}")
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}\"")
    missing = [name for name in REQUIRED_SETTINGS if name not in settings]
    if missing:
        raise NetlistError(f"{path} sets no {', '.join(missing)}")
    for name in REQUIRED_SETTINGS:
        if "$" in settings[name] or "[" in settings[name]:
            raise NetlistError(f"{path}: {name} is not a plain value ({settings[name]})")
    return settings


# partition and pin of a lane port bit, None for other ports
def lane_pin(name, prefix):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    if not match or match.group(1) not in LANE_BUSES:
        return None
    width = LANE_BUSES[match.group(1)]
    bit = int(match.group(2))
    return f"{prefix}{bit // width}", f"{match.group(1)}[{bit % width}]"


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
        self.loads = self.pins_on(set(self.on_net))

    def root(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    # instance index, pin and bit position of each cell pin on the nets
    def pins_on(self, nets):
        loads = collections.defaultdict(list)
        for index, (cell, name, pins) in enumerate(self.module.instances):
            for pin, refs in pins.items():
                for position, bit in enumerate(self.module.bits(refs)):
                    net = self.root(bit)
                    if net in nets:
                        loads[net].append((index, pin, position))
        return loads

    def net_of(self, index, pin):
        refs = self.module.instances[index][2].get(pin, [])
        bits = self.module.bits(refs)
        return self.root(bits[0]) if len(bits) == 1 else None

    def describe(self, load, partition=None):
        cell, name, pins = self.module.instances[load[0]]
        if partition is not None and cell == partition.name and load[1] in partition.direction:
            return f"{cell} {name}/{bit_name(partition.bits([(load[1], None, None)])[load[2]])}"
        return f"{cell} {name}.{load[1]}"


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def check(top, partition, settings):
    faults = collections.defaultdict(list)
    buffers = collections.Counter()
    lane_buffers = {}
    prefix = settings["partition_prefix"]
    lane_cells = {"input": settings["lane_input_buffer"], "output": settings["lane_output_buffer"]}

    def found(loads, others):
        return ", ".join([top.describe(load, partition) for load in loads[:3]]
                         + [bit_name(other) for other in others[:2]]) or "nothing"

    # each port bit on exactly one buffer or inverter
    for bit in top.bits:
        name = bit_name(bit)
        direction = top.module.direction[bit[0]]
        if direction not in BUFFER_PINS:
            faults[f"top port bits are {direction} and can't be classified"].append(name)
            continue
        net = top.root(bit)
        loads = top.loads[net]
        others = [other for other in top.on_net[net] if other != bit]
        outer, inner = BUFFER_PINS[direction]
        cell, instance, pins = top.module.instances[loads[0][0]] if len(loads) == 1 else (None, None, {})
        if others or len(loads) != 1 or loads[0][1] != outer or not cell.startswith(BUFFER_PREFIXES):
            faults["top port bits meet no buffer or inverter of their own"].append(
                f"{name}: {len(loads)} cell pins and {len(others)} ports on its net ({found(loads, others)})")
            continue
        if set(pins) != set(BUFFER_PINS[direction]):
            raise NetlistError(f"buffer {instance} ({cell}) has pins {sorted(pins)}")
        buffers[cell] += 1

        # a lane port's buffer is its lane buffer, on the partition pin alone
        target = lane_pin(name, prefix)
        if target is None:
            continue
        if cell != lane_cells[direction] or not instance.startswith(LANE_BUFFER_PREFIX):
            faults["lane port bits meet a buffer that is not their lane buffer"].append(
                f"{name}: {cell} {instance}, {lane_cells[direction]} {LANE_BUFFER_PREFIX}* expected")
            continue
        lane_buffers[name] = (loads[0][0], inner, target)

    # the far side of each lane buffer
    inner_nets = {top.net_of(index, pin): name for name, (index, pin, target) in lane_buffers.items()}
    if None in inner_nets:
        raise NetlistError(f"lane buffer of {inner_nets[None]} has no single-bit net on its far pin")
    far = top.pins_on(set(inner_nets))
    for name, (index, pin, target) in sorted(lane_buffers.items()):
        net = top.net_of(index, pin)
        loads = [load for load in far[net] if load[:2] != (index, pin)]
        others = top.on_net.get(net, [])
        reached = None
        if len(loads) == 1 and not others:
            cell, instance, pins = top.module.instances[loads[0][0]]
            if cell == partition.name and loads[0][1] in partition.direction:
                pin_bits = partition.bits([(loads[0][1], None, None)])
                if len(pin_bits) != len(top.module.bits(pins[loads[0][1]])):
                    raise NetlistError(f"{instance}/{loads[0][1]} connected at the wrong width")
                reached = (instance, bit_name(pin_bits[loads[0][2]]))
                if partition.direction[loads[0][1]] != top.module.direction[name.split("[")[0]]:
                    reached = None
        if reached != target:
            buffer = top.module.instances[index][1]
            faults["lane port bits whose lane buffer does not reach their partition pin alone"].append(
                f"{name}: {buffer}.{pin} reaches {found(loads, others)}, {target[0]}/{target[1]} expected")

    # report
    lanes = sum(1 for bit in top.bits if lane_pin(bit_name(bit), prefix))
    if not faults and not lanes:
        print("PORT BUFFERS FAIL: the top has no lane port")
        return 1
    totals = {"top": len(top.bits), "lane": lanes}
    for reason, items in faults.items():
        print(f"PORT BUFFERS FAIL: {len(items)} of {totals[reason.split()[0]]} {reason}")
        for item in items[:DETAIL_LINES]:
            print(f"  {item}")
        if len(items) > DETAIL_LINES:
            print(f"  ... and {len(items) - DETAIL_LINES} more")
    if faults:
        return 1

    print("buffers: " + ", ".join(f"{cell} {count}" for cell, count in sorted(buffers.items())))
    print(f"PORT BUFFERS PASS: {len(top.bits)} port bits in {len(top.module.ports) - top.skipped} ports each on "
          f"one buffer or inverter of the top, the {lanes} lane port bits through their lane buffer to their "
          f"partition pin alone ({top.skipped} supply ports skipped)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/ilb_cluster/8_final.v", help="the top's final netlist")
    parser.add_argument("--partition", default="build/ilb_port_group/8_final.v",
                        help="the partition's final netlist, for its pin widths and directions")
    parser.add_argument("--config", default="flow/ilb_cluster.cfg.tcl", help="the top's flow settings")
    args = parser.parse_args()

    try:
        settings = read_settings(args.config)
        top = read_netlist(args.top)
        partition = read_netlist(args.partition)
        if partition.name != settings["partition_module"]:
            raise NetlistError(f"{args.partition} holds {partition.name}, not {settings['partition_module']}")
        return check(Ports(top), partition, settings)
    except (NetlistError, OSError) as error:
        print(f"PORT BUFFERS FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
