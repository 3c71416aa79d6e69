#!/usr/bin/env python3
# ============================================================================
# cells_by_unit.py: standard cells of a netlist by design unit
# ============================================================================

import argparse
import collections
import os
import re
import sys
import tempfile

# ---------------------------------------------------------------------------
# Cell library and design names
# ---------------------------------------------------------------------------

STANDARD_CELL  = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL       = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLIP_FLOP      = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SEQUENTIAL     = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
REGISTER_FILE  = re.compile(r"^fakeregfile_\w+$")
PARTITION      = re.compile(r"^ilb_port_group$")
OUTPUT_PINS    = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

# A hard cell behind a wrapper (clock gate, lockup latch) is named u_cell and
# counts in the unit that holds the wrapper.
WRAPPED_CELL   = "u_cell"

# Clock pins are told by name: CLK on the cells, rclk and wclk on the register
# files, clk_core on the partitions.
CLOCK_PIN      = re.compile(r"clk", re.IGNORECASE)

# The lane holds most of the partition, so its lookup and buffer are counted
# as units of their own and the rest of the lane stays under u_lane.
SPLIT_UNITS    = {"u_lane": ("u_lookup", "u_buffer")}

TOP_LEVEL      = "(top level)"
CLOCK_TREE     = "(clock tree)"
BOUNDARY       = "(ports or partitions only)"
UNLOADED       = "(no load)"
GROUPS         = (TOP_LEVEL, CLOCK_TREE, BOUNDARY, UNLOADED)

DECLARATIONS   = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor",
                  "supply0", "supply1"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(",
                           re.MULTILINE)


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------

def tokenize(text, path):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise InputError(f"{path}:{line}: unexpected character {value!r}")
        if kind not in ("space", "comment"):
            if kind == "escaped":
                value = value[1:]
                kind = "word" if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", value) else "escaped"
            tokens.append((kind, value, line))
        line += value.count("\n") if kind in ("space", "comment") else 0
    return tokens


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.buses = {}
        self.outputs = []
        self.instances = []       # (master, name, [(pin, [net bits])])
        self.aliases = []         # (net, net) pairs from assign statements


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", self.last_line())

    def last_line(self):
        return self.tokens[-1][2] if self.tokens else 0

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] == "end":
            raise InputError(f"{self.path}: netlist ends inside a statement")
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            wanted = value if value is not None else kind
            raise InputError(f"{self.path}:{token[2]}: expected {wanted}, found {token[1]!r}")
        self.position += 1
        return token

    def error(self, text):
        raise InputError(f"{self.path}:{self.peek()[2]}: {text}")

    # module and statements
    def netlist(self):
        netlist = Netlist(self.path)
        if self.peek()[0] == "end":
            raise InputError(f"{self.path}: empty netlist")
        self.take("module")
        netlist.module = self.name()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in DECLARATIONS:
                    self.error("port declarations in the module header are not read")
                self.position += 1
                if self.peek()[0] == "end":
                    self.error("module header is not closed")
            self.take(")")
        self.take(";")

        while True:
            word = self.peek()
            if word[0] == "end":
                raise InputError(f"{self.path}: no endmodule")
            if word[1] == "endmodule":
                self.position += 1
                break
            if word[1] in DECLARATIONS:
                self.declaration(netlist)
            elif word[1] == "assign":
                self.assignment(netlist)
            elif word[0] in ("word", "escaped"):
                self.instance(netlist)
            else:
                self.error(f"statement starts with {word[1]!r}")

        if self.peek()[0] != "end":
            self.error("more than one module: only a flat netlist is read")
        return netlist

    def name(self):
        token = self.peek()
        if token[0] == "end":
            raise InputError(f"{self.path}: netlist ends inside a statement")
        if token[0] not in ("word", "escaped"):
            self.error(f"expected a name, found {token[1]!r}")
        self.position += 1
        return token[1]

    def net(self):
        # an escaped name is a scalar even when it holds brackets
        kind = self.peek()[0]
        value = self.name()
        return "\\" + value if kind == "escaped" else value

    def number(self):
        return int(self.take(kind="number")[1])

    def declaration(self, netlist):
        direction = self.take()[1]
        while self.peek()[1] in ("wire", "reg", "signed"):
            self.position += 1
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bounds = (high, low)
        while True:
            net = self.net()
            if bounds:
                netlist.buses[net] = bounds
            if direction == "output":
                netlist.outputs.extend(self.expand(netlist, net, None))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def assignment(self, netlist):
        self.take("assign")
        while True:
            left = self.expression(netlist)
            self.take("=")
            right = self.expression(netlist)
            if len(left) != len(right):
                self.error(f"assign of {len(right)} bits to {len(left)} bits")
            netlist.aliases.extend(zip(left, right))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def instance(self, netlist):
        master = self.name()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        name = self.name()
        if self.peek()[1] == "[":
            self.error(f"instance array {name} is not read")
        self.take("(")
        connections = []
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.error(f"{name}: connections by position are not read")
            self.take(".")
            pin = self.name()
            self.take("(")
            nets = [] if self.peek()[1] == ")" else self.expression(netlist)
            self.take(")")
            connections.append((pin, nets))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        netlist.instances.append((master, name, connections))

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)

    # expressions, as lists of net bits (None for a constant bit)
    def expression(self, netlist):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                times = self.number()
                inner = self.expression(netlist)
                self.take("}")
                return inner * times
            bits = self.expression(netlist)
            while self.peek()[1] == ",":
                self.take(",")
                bits = bits + self.expression(netlist)
            self.take("}")
            return bits
        if token[0] == "number":
            self.position += 1
            width = token[1].split("'")[0]
            if "'" not in token[1] or not width:
                self.error(f"unsized constant {token[1]}")
            return [None] * int(width)
        net = self.net()
        select = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            select = (high, low)
        return self.expand(netlist, net, select)

    def expand(self, netlist, net, select):
        if select is None:
            select = netlist.buses.get(net)
            if select is None:
                return [net]
        high, low = select
        step = -1 if high >= low else 1
        return [f"{net}[{bit}]" for bit in range(high, low + step, step)]


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if not text.strip():
        raise InputError(f"{path}: empty netlist")
    netlist = Parser(tokenize(text, path), path).netlist()
    return netlist, text


# ---------------------------------------------------------------------------
# Units by name
# ---------------------------------------------------------------------------

def instance_name(component):
    return component.startswith("u_")


def unit_of(name):
    path = name.split(".")
    own = path.pop()
    if own == WRAPPED_CELL and path:
        path.pop()
    for index, component in enumerate(path):
        if not instance_name(component):
            continue
        unit = path[:index + 1]
        inner = [later for later in path[index + 1:] if instance_name(later)]
        if inner and inner[0] in SPLIT_UNITS.get(component, ()):
            unit = path[:path.index(inner[0], index + 1) + 1]
        return ".".join(unit)
    return TOP_LEVEL


# ---------------------------------------------------------------------------
# Units by fan-out
# ---------------------------------------------------------------------------

def classify(master):
    if STANDARD_CELL.search(master):
        if PHYSICAL.match(master):
            return "physical"
        return "sequential" if SEQUENTIAL.match(master) else "logic"
    if REGISTER_FILE.match(master):
        return "register file"
    if PARTITION.match(master):
        return "partition"
    return None


class Graph:
    def __init__(self, netlist):
        self.netlist = netlist
        self.kinds = []
        unknown = collections.Counter()
        for master, _, _ in netlist.instances:
            kind = classify(master)
            if kind is None:
                unknown[master] += 1
            self.kinds.append(kind)
        if unknown:
            listed = ", ".join(f"{master} ({number})" for master, number in sorted(unknown.items())[:6])
            raise InputError(f"{netlist.path}: masters that are neither ASAP7 cells nor macros: {listed}")

        # nets joined by assign statements
        self.parent = {}
        for left, right in netlist.aliases:
            if left is None or right is None:
                continue
            left, right = self.root(left), self.root(right)
            if left != right:
                self.parent[left] = right

        self.drivers = {}
        for index, (master, name, connections) in enumerate(netlist.instances):
            if self.kinds[index] not in ("logic", "sequential"):
                continue
            for pin, nets in connections:
                if pin not in OUTPUT_PINS:
                    continue
                for net in nets:
                    if net is None:
                        continue
                    net = self.root(net)
                    if net in self.drivers:
                        other = netlist.instances[self.drivers[net]][1]
                        raise InputError(f"{netlist.path}: net {net} has two drivers, {other} and {name}")
                    self.drivers[net] = index

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def fan_in(self, index, clock):
        # cells driving the data pins (clock=False), clock pins (True) or all
        _, _, connections = self.netlist.instances[index]
        standard = self.kinds[index] in ("logic", "sequential")
        for pin, nets in connections:
            if standard and pin in OUTPUT_PINS:
                continue
            if clock is not None and bool(CLOCK_PIN.search(pin)) != clock:
                continue
            for net in nets:
                if net is None:
                    continue
                driver = self.drivers.get(self.root(net))
                if driver is not None and driver != index:
                    yield driver


def assign_units(graph):
    netlist = graph.netlist
    owner = {}

    # registers, clock gates and register files by name
    frontier = []
    for index, (_, name, _) in enumerate(netlist.instances):
        if graph.kinds[index] in ("sequential", "register file"):
            owner[index] = unit_of(name)
            frontier.append(index)

    # Every other cell takes the unit of the nearest register it feeds through
    # data pins, one logic level at a time. A tie goes to the unit that takes
    # most of the cell's loads at that level, and then to the first by name.
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for index in frontier:
            for driver in graph.fan_in(index, clock=False):
                if driver not in owner and graph.kinds[driver] == "logic":
                    votes[driver][owner[index]] += 1
        for driver, count in votes.items():
            owner[driver] = min(count.items(), key=lambda item: (-item[1], item[0]))[0]
        frontier = list(votes)

    # clock network
    frontier = [index for index in owner if graph.kinds[index] != "logic"]
    frontier += [index for index, kind in enumerate(graph.kinds) if kind == "partition"]
    pending = []
    for index in frontier:
        pending.extend(graph.fan_in(index, clock=True))
    while pending:
        driver = pending.pop()
        if driver in owner or graph.kinds[driver] != "logic":
            continue
        owner[driver] = CLOCK_TREE
        pending.extend(graph.fan_in(driver, clock=None))

    # cells that reach only output ports or partition pins
    pending = [graph.drivers.get(graph.root(net)) for net in netlist.outputs]
    for index, kind in enumerate(graph.kinds):
        if kind == "partition":
            pending.extend(graph.fan_in(index, clock=None))
    while pending:
        driver = pending.pop()
        if driver is None or driver in owner or graph.kinds[driver] != "logic":
            continue
        owner[driver] = BOUNDARY
        pending.extend(graph.fan_in(driver, clock=None))

    for index, kind in enumerate(graph.kinds):
        if kind == "logic" and index not in owner:
            owner[index] = UNLOADED
    return owner


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

def count_units(path):
    netlist, text = read_netlist(path)
    graph = Graph(netlist)
    owner = assign_units(graph)

    cells = collections.Counter()
    flip_flops = collections.Counter()
    left_out = collections.Counter()
    for index, (master, _, _) in enumerate(netlist.instances):
        if graph.kinds[index] in ("logic", "sequential"):
            cells[owner[index]] += 1
            flip_flops[owner[index]] += 1 if FLIP_FLOP.match(master) else 0
        else:
            left_out[master] += 1

    # Standard cells are counted again from the text alone, so that a
    # statement that the reader skipped or misread shows as a difference.
    in_text = sum(1 for match in INSTANCE_LINE.finditer(text)
                  if STANDARD_CELL.search(match.group(1)) and not PHYSICAL.match(match.group(1)))
    if not in_text:
        raise InputError(f"{path}: no standard cells")
    if sum(cells.values()) != in_text:
        raise InputError(f"{path}: units hold {sum(cells.values())} standard cells, the netlist {in_text}")
    return netlist.module, cells, flip_flops, left_out, in_text


def print_table(path, module, cells, flip_flops, left_out, in_text):
    named = sorted(unit for unit in cells if unit not in GROUPS)
    rows = named + [group for group in GROUPS if group in cells]
    width = max([len(unit) for unit in rows] + [len("standard cells in the netlist")])
    total = sum(cells.values())
    registers = sum(flip_flops.values())

    print(f"netlist {path}")
    print(f"module  {module}")
    print()
    print(f"  {'unit':<{width}}  {'cells':>7}  {'flip-flops':>10}")
    print(f"  {'-' * width}  {'-' * 7}  {'-' * 10}")
    for unit in rows:
        print(f"  {unit:<{width}}  {cells[unit]:>7}  {flip_flops[unit]:>10}")
    print(f"  {'-' * width}  {'-' * 7}  {'-' * 10}")
    print(f"  {'total':<{width}}  {total:>7}  {registers:>10}")
    print(f"  {'standard cells in the netlist':<{width}}  {in_text:>7}")
    if left_out:
        print("  not counted: " + ", ".join(f"{number} {master}" for master, number in sorted(left_out.items())))
    print(f"ok   {path}: {total} standard cells, {registers} flip-flops")


def write_map(path, map_path):
    netlist, _ = read_netlist(path)
    graph = Graph(netlist)
    owner = assign_units(graph)
    written = 0
    with open(map_path, "w") as handle:
        for index, (_, name, _) in enumerate(netlist.instances):
            if graph.kinds[index] in ("logic", "sequential"):
                handle.write(f"{name}\t{owner[index]}\n")
                written += 1
    print(f"cells_by_unit: {written} standard cells of {path} written to {map_path}")


def run(paths):
    passed = True
    for number, path in enumerate(paths):
        if number:
            print()
        try:
            print_table(path, *count_units(path))
        except InputError as error:
            print(f"FAIL {error}")
            passed = False
    print(f"cells_by_unit: {'PASS' if passed else 'FAIL'}")
    return passed


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------

SAMPLE = r"""
module sample (clk, a, b, y, z);
  input clk;
  input a;
  input [1:0] b;
  output y;
  output z;
  wire n1, n2, n3, n4, n5, gclk, q1, q2, q3, c1, \u_alpha.state ;

  BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(c1));
  ICGx1_ASAP7_75t_R \u_alpha.u_gate.u_cell  (.CLK(c1), .ENA(n1), .SE(1'b0), .GCLK(gclk));
  ICGx1_ASAP7_75t_R \u_root_gate.u_cell  (.CLK(clk), .ENA(a), .SE(1'b0), .GCLK());
  INVx1_ASAP7_75t_R _1_ (.A(a), .Y(n1));
  NAND2xp33_ASAP7_75t_R _2_ (.A(n1), .B(b[0]), .Y(n2));
  NOR2xp33_ASAP7_75t_SL _3_ (.A(n1), .B(b[1]), .Y(n3));
  DFFHQNx1_ASAP7_75t_R \u_alpha.state$_DFF_P_  (.CLK(gclk), .D(n2), .QN(q1));
  DFFHQNx1_ASAP7_75t_R \u_beta.u_lane.u_lookup.flag$_DFF_P_  (.CLK(c1), .D(n3), .QN(q2));
  DLLx1_ASAP7_75t_L \lanes[1].u_lane.u_buffer.u_lockup.u_cell  (.CLK(c1), .D(n3), .Q(q3));
  DFFHQNx1_ASAP7_75t_L \u_lane.count$_DFF_P_  (.CLK(c1), .D(n4), .QN());
  DFFHQNx1_ASAP7_75t_L \u_lane.other$_DFF_P_  (.CLK(c1), .D(n4), .QN());
  DFFHQNx1_ASAP7_75t_L ready$_DFF_P_ (.CLK(c1), .D(n4), .QN());
  INVx1_ASAP7_75t_R _4_ (.A(q1), .Y(y));
  BUFx2_ASAP7_75t_R _5_ (.A(q2), .Y(n4));
  TIEHIx1_ASAP7_75t_R _6_ (.H());
  INVx1_ASAP7_75t_R _7_ (.A(a), .Y(n5));
  TAPCELL_ASAP7_75t_R TAP_0 ();
  fakeregfile_64x64 \u_gamma.u_memory.u_macro  (.rclk(c1), .ren_in(n5), .rdata_out());
  assign z = q3;
endmodule
"""

EXPECTED = {
    "_1_":                                   "u_alpha",
    "_2_":                                   "u_alpha",
    "_3_":                                   "lanes[1].u_lane.u_buffer",
    "_4_":                                   BOUNDARY,
    "_5_":                                   "u_lane",
    "_6_":                                   UNLOADED,
    "_7_":                                   "u_gamma",
    "clkbuf_0":                              CLOCK_TREE,
    "u_alpha.u_gate.u_cell":                 "u_alpha",
    "u_beta.u_lane.u_lookup.flag$_DFF_P_":   "u_beta",
    "ready$_DFF_P_":                         TOP_LEVEL,
    "u_root_gate.u_cell":                    TOP_LEVEL,
}

BAD_INPUTS = {
    "empty file":             "",
    "statement cut off":      "module cut (a);\n  input a;\n  INVx1_ASAP7_75t_R _1_ (.A(a), .Y(",
    "net with two drivers":   "module twice (a, y);\n  input a;\n  output y;\n"
                              "  INVx1_ASAP7_75t_R _1_ (.A(a), .Y(y));\n"
                              "  BUFx2_ASAP7_75t_R _2_ (.A(a), .Y(y));\nendmodule\n",
    "unknown master":         "module odd (a, y);\n  input a;\n  output y;\n"
                              "  INV_OTHER_KIT _1_ (.A(a), .Y(y));\nendmodule\n",
    "no standard cells":      "module bare (a, y);\n  input a;\n  output y;\n  assign y = a;\nendmodule\n",
    "cell in a comment":      "module hidden (a, y);\n  input a;\n  output y;\n"
                              "  INVx1_ASAP7_75t_R _1_ (.A(a), .Y(y));\n/*\n"
                              "  BUFx2_ASAP7_75t_R _2_ (.A(a), .Y(y));\n*/\nendmodule\n",
}


def self_test():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        sample = os.path.join(folder, "sample.v")
        with open(sample, "w") as handle:
            handle.write(SAMPLE)
        try:
            netlist, _ = read_netlist(sample)
            owner = assign_units(Graph(netlist))
            _, cells, flip_flops, left_out, in_text = count_units(sample)
        except InputError as error:
            print(f"FAIL sample not read: {error}")
            print("cells_by_unit self-test: FAIL")
            return False

        # unit of each cell
        names = {netlist.instances[index][1]: unit for index, unit in owner.items()}
        for name, unit in EXPECTED.items():
            found = names.get(name)
            good = found == unit
            failures += 0 if good else 1
            print(f"{'ok  ' if good else 'FAIL'} {name} in {found}, expected {unit}")

        # totals
        good = sum(cells.values()) == in_text == 16 and sum(flip_flops.values()) == 5 \
            and left_out == {"TAPCELL_ASAP7_75t_R": 1, "fakeregfile_64x64": 1}
        failures += 0 if good else 1
        print(f"{'ok  ' if good else 'FAIL'} sample totals: {sum(cells.values())} cells of {in_text}, "
              f"{sum(flip_flops.values())} flip-flops, not counted {dict(left_out)}")

        # bad inputs

        cases = dict(BAD_INPUTS)
        cases["missing file"] = None
        for case, text in cases.items():
            path = os.path.join(folder, case.replace(" ", "_") + ".v")
            if text is not None:
                with open(path, "w") as handle:
                    handle.write(text)
            try:
                count_units(path)
                failures += 1
                print(f"FAIL {case}: read without an error")
            except InputError as error:
                print(f"ok   {case} rejected: {error}")
    print(f"cells_by_unit self-test: {'FAIL' if failures else 'PASS'}")
    return failures == 0


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Count the standard cells of flat gate-level netlists by design unit. "
                    "Registers, latches, clock gates and register files take the unit of their "
                    "hierarchical name, which is its path down to the first instance (u_*), or "
                    "to the lookup or buffer inside a lane. Every other cell takes the unit of "
                    "the nearest of them that it feeds through data pins, found breadth first. "
                    "Cells that reach them only through clock pins are the clock tree, and cells "
                    "that reach only output ports or partition pins form a group of their own. "
                    "Macros, partitions, taps, fillers and decaps are not counted, and the "
                    "totals must equal the netlist's standard-cell count.")
    parser.add_argument("netlists", nargs="*", help="flat Verilog netlists")
    parser.add_argument("--self-test", action="store_true",
                        help="check the rules on a small netlist and the rejection of bad inputs")
    parser.add_argument("--map", metavar="FILE",
                        help="write each cell's unit of the one netlist given, a line each")
    args = parser.parse_args()

    if args.self_test:
        return 0 if self_test() else 1
    if args.map:
        if len(args.netlists) != 1:
            print("FAIL --map takes one netlist")
            return 1
        try:
            write_map(args.netlists[0], args.map)
        except InputError as error:
            print(f"FAIL {error}")
            return 1
        return 0
    if not args.netlists:
        print("FAIL no netlist given")
        return 1
    return 0 if run(args.netlists) else 1


if __name__ == "__main__":
    sys.exit(main())
