#!/usr/bin/env python3
# ============================================================================
# scan_shift.py: scan chain tracing and shift simulation inputs
# ============================================================================

import argparse
import os
import re
import sys

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


# ---------------------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, msb, lsb)
        self.instances = []      # (master, name, {pin bit: net})
        self.aliases = []        # (net, net) from assigns


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def bit_name(name, index=None):
    name = name[1:] if name.startswith("\\") else name
    return name if index is None else f"{name}[{index}]"


def parse_expression(tokens, at):
    """One net expression; returns (list of bit nets MSB first or a bus name, next)."""
    if tokens[at] == "{":
        bits = []
        at += 1
        while tokens[at] != "}":
            part, at = parse_expression(tokens, at)
            bits.extend(part if isinstance(part, list) else [part[1]])
            if tokens[at] == ",":
                at += 1
        return bits, at + 1
    token = tokens[at]
    at += 1
    if "'" in token:
        return [token], at
    if at < len(tokens) and tokens[at] == "[":
        index = tokens[at + 1]
        if tokens[at + 2] == ":":
            msb, lsb = int(index), int(tokens[at + 3])
            step = -1 if msb >= lsb else 1
            bits = [bit_name(token, i) for i in range(msb, lsb + step, step)]
            return bits, at + 5
        return [bit_name(token, int(index))], at + 3
    return ("bus", bit_name(token)), at


def read_netlist(path, modules):
    text = strip_comments(open(path).read())
    for body in re.split(r"\bendmodule\b", text):
        tokens = TOKEN.findall(body)
        if "module" not in tokens:
            continue
        start = tokens.index("module")
        module = Module(bit_name(tokens[start + 1]))
        statements = []
        current = []
        for token in tokens[start:]:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements[1:]:
            if not statement:
                continue
            head = statement[0]
            if head in ("input", "output", "inout"):
                msb = lsb = None
                names = statement[1:]
                if names and names[0] == "[":
                    msb, lsb = int(names[1]), int(names[3])
                    names = names[5:]
                for name in names:
                    if name != ",":
                        module.ports[bit_name(name)] = (head, msb, lsb)
            elif head in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            elif head == "assign":
                left, at = parse_expression(statement, 1)
                right, _ = parse_expression(statement, at + 1)
                module.aliases.append((left, right))
            elif len(statement) > 2 and statement[2] == "(":
                pins = {}
                at = 3
                while at < len(statement) and statement[at] != ")":
                    if statement[at] == ".":
                        pin = bit_name(statement[at + 1])
                        if statement[at + 3] == ")":
                            pins[pin] = None
                            at += 4
                        else:
                            expression, at = parse_expression(statement, at + 3)
                            pins[pin] = expression
                            at += 1
                    else:
                        at += 1
                module.instances.append((bit_name(head), bit_name(statement[1]), pins))
        modules[module.name] = module


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------

def cell_kind(master, modules):
    if master in modules:
        return "block"
    if master.startswith("SDFH"):
        return "flop"
    if re.match(r"(BUF|HB|CKBUF)", master):
        return "buffer"
    if re.match(r"(INV|CKINV)", master):
        return "inverter"
    if master.startswith("DLL"):
        return "latch"
    if re.match(r"(DFF|DHL|DLL|SDF|ASYNC|DFFL)", master):
        return "plain_flop"
    return "other"


class Connectivity:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        self.loads = {}
        for left, right in module.aliases:
            for a, b in zip(self.expand(left), self.expand(right)):
                self.union(a, b)
        for master, name, pins in module.instances:
            kind = cell_kind(master, modules)
            for pin, expression in pins.items():
                if expression is None:
                    continue
                if kind == "block":
                    direction, msb, lsb = modules[master].ports.get(pin, ("input", None, None))
                    bits = self.expand(expression, msb, lsb)
                    names = [pin] if msb is None else [f"{pin}[{i}]" for i in self.range(msb, lsb)]
                    for bit_pin, net in zip(names, bits):
                        if direction == "input":
                            self.loads.setdefault(self.find(net), []).append((kind, master, name, bit_pin, pins))
                else:
                    for net in self.expand(expression):
                        self.loads.setdefault(self.find(net), []).append((kind, master, name, pin, pins))

    @staticmethod
    def range(msb, lsb):
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def expand(self, expression, msb=None, lsb=None):
        if isinstance(expression, tuple):
            name = expression[1]
            if name in self.module.ports and self.module.ports[name][1] is not None:
                _, pmsb, plsb = self.module.ports[name]
                return [f"{name}[{i}]" for i in self.range(pmsb, plsb)]
            if msb is not None:
                return [f"{name}[{i}]" for i in self.range(msb, lsb)]
            return [name]
        return expression

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def pin_net(self, pins, pin):
        """Net on an output pin of a cell, or of a bus pin bit of a block."""
        if pin in pins and pins[pin] is not None:
            return self.find(self.expand(pins[pin])[0])
        match = re.match(r"(.*)\[(\d+)\]$", pin)
        if match and match.group(1) in pins:
            base, index = match.group(1), int(match.group(2))
            return None if pins[base] is None else self.find(self.block_bit(pins[base], base, index))
        return None

    def block_bit(self, expression, base, index):
        for master, _, pins in self.module.instances:
            if master in self.modules and pins.get(base) is expression:
                _, msb, lsb = self.modules[master].ports[base]
                bits = self.expand(expression, msb, lsb)
                return bits[self.range(msb, lsb).index(index)]
        raise KeyError(base)


# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------

class ChainError(Exception):
    pass


def endpoints(connectivity, net, outputs):
    """Scan successors of a net, through buffers, inverters and latches."""
    found = []
    stack = [(net, 0, 0)]
    seen = set()
    while stack:
        net, inversions, latches = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in outputs:
            if connectivity.find(port) == net:
                found.append(("port", port, None, inversions, latches))
        for kind, master, name, pin, pins in connectivity.loads.get(net, []):
            if kind == "flop" and pin == "SI":
                found.append(("flop", name, pins, inversions, latches))
            elif kind == "block" and pin.startswith("scan_in"):
                found.append(("block", name, (master, pin, pins), inversions, latches))
            elif kind in ("buffer", "inverter") and pin == "A":
                following = connectivity.pin_net(pins, "Y")
                if following is not None:
                    stack.append((following, inversions + (kind == "inverter"), latches))
            elif kind == "latch" and pin == "D":
                following = connectivity.pin_net(pins, "Q")
                if following is not None:
                    stack.append((following, inversions, latches + 1))
    return found


def trace(modules, top, port, cache):
    """Follow one chain from an input port; returns its summary."""
    key = (top, port)
    if key in cache:
        return cache[key]
    module = modules[top]
    connectivity = cache.setdefault(("connectivity", top), Connectivity(module, modules))
    outputs = [name if module.ports[name][1] is None else f"{name}[{i}]"
               for name, (direction, msb, lsb) in module.ports.items() if direction == "output"
               for i in ([None] if msb is None else Connectivity.range(msb, lsb))]
    outputs = [name for name in outputs if name.startswith("scan_out")]
    length = inversions = latches = 0
    flops = []
    net = connectivity.find(port)
    while True:
        found = endpoints(connectivity, net, outputs)
        if not found:
            raise ChainError(f"{top}: chain from {port} ends at net {net} after {length} flip-flops")
        if len(found) > 1:
            names = ", ".join(entry[1] for entry in found)
            raise ChainError(f"{top}: chain from {port} forks after {length} flip-flops: {names}")
        kind, name, detail, step_inversions, step_latches = found[0]
        inversions += step_inversions
        latches += step_latches
        if kind == "port":
            result = {"length": length, "inversions": inversions, "latches": latches,
                      "out": name, "flops": flops}
            cache[key] = result
            return result
        if kind == "flop":
            length += 1
            inversions += 1
            flops.append((top, name, ""))
            if len(flops) > 1000000:
                raise ChainError(f"{top}: chain from {port} loops")
            net = connectivity.pin_net(detail, "QN")
        else:
            master, pin, pins = detail
            inner = trace(modules, master, pin, cache)
            length += inner["length"]
            inversions += inner["inversions"]
            latches += inner["latches"]
            flops.extend((module_name, flop_name, name) for module_name, flop_name, *_ in inner["flops"])
            net = connectivity.pin_net(pins, inner["out"])
        if net is None:
            raise ChainError(f"{top}: chain from {port} has an open output after {length} flip-flops")


def count_flops(modules, top):
    scan = plain = 0
    for master, _, _ in modules[top].instances:
        kind = cell_kind(master, modules)
        if kind == "block":
            inner_scan, inner_plain = count_flops(modules, master)
            scan += inner_scan
            plain += inner_plain
        elif kind == "flop":
            scan += 1
        elif kind == "plain_flop":
            plain += 1
    return scan, plain


# ---------------------------------------------------------------------------
# Simulation inputs
# ---------------------------------------------------------------------------

def flavour_copy(source, target, cut=None):
    """Netlist copy on the RVT models; optionally with one scan input tied low."""
    text = open(source).read()
    text = re.sub(r"(_ASAP7_75t_)(L|SL)\b", r"\1R", text)
    if cut is not None:
        module, instance = cut
        pattern = re.compile(r"(\n\s*\S+\s+" + re.escape(instance) + r"\s*\([^;]*?\.SI\()([^)]*)(\))", re.S)
        text, count = pattern.subn(r"\g<1>1'b0\3", text, count=1)
        if count != 1:
            raise ChainError(f"cut: no SI pin found on {instance}")
    with open(target, "w") as handle:
        handle.write(text)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and write the shift simulation inputs.")
    parser.add_argument("--top", required=True, help="module that holds the chains")
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, top first")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True, help="folder for the file list and netlist copies")
    parser.add_argument("--cut", type=int, help="tie the scan input of the middle flip-flop of this chain low")
    parser.add_argument("--cell-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macros", nargs="*", default=["macros/fakeregfile_128x64.v", "macros/fakeregfile_64x64.v"])
    parser.add_argument("--testbench", default="tests/scan/scan_shift_tb.sv")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        read_netlist(path, modules)
    if arguments.top not in modules:
        sys.exit(f"scan: module {arguments.top} is not in the netlists")

    # chains
    cache = {}
    chains = []
    try:
        for chain in range(arguments.chains):
            result = trace(modules, arguments.top, f"scan_in[{chain}]", cache)
            if result["out"] != f"scan_out[{chain}]":
                raise ChainError(f"chain {chain} ends at {result['out']}")
            chains.append(result)
    except ChainError as error:
        print(f"SCAN FAIL trace: {error}")
        sys.exit(1)

    scan_flops, plain_flops = count_flops(modules, arguments.top)
    on_chains = [flop for chain in chains for flop in chain["flops"]]
    print(f"{'chain':>5}  {'length':>6}  {'inversions':>10}  {'latches':>7}  {'polarity':>8}")
    for chain, result in enumerate(chains):
        polarity = "inverted" if result["inversions"] % 2 else "true"
        print(f"{chain:>5}  {result['length']:>6}  {result['inversions']:>10}  {result['latches']:>7}  {polarity:>8}")
    print(f"scan flip-flops {scan_flops}, on chains {len(on_chains)}, distinct {len(set(on_chains))}, "
          f"plain flip-flops {plain_flops}")
    if len(on_chains) != len(set(on_chains)) or len(on_chains) != scan_flops:
        print("SCAN FAIL trace: scan flip-flops off the chains or on two chains")
        sys.exit(1)

    # netlist copies
    os.makedirs(arguments.out, exist_ok=True)
    cut = None
    if arguments.cut is not None:
        flops = chains[arguments.cut]["flops"]
        cut = flops[len(flops) // 2][:2]
        print(f"cut: chain {arguments.cut}, scan input of {cut[1]} in {cut[0]} tied low")
    copies = []
    for index, path in enumerate(arguments.netlist):
        target = os.path.join(arguments.out, f"netlist{index}.v")
        with open(path) as handle:
            names_here = set(re.findall(r"^module\s+(\S+)", handle.read(), re.M))
        applies = cut is not None and cut[0] in names_here
        flavour_copy(path, target, (cut[0], escaped(cut[1])) if applies else None)
        copies.append(target)

    # file list with the chains as plusargs
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        for model in KIT_MODELS:
            handle.write(os.path.join(arguments.cell_models, model) + "\n")
        for path in arguments.macros + copies + [arguments.testbench]:
            handle.write(os.path.abspath(path) + "\n")
        handle.write(f"+chains={arguments.chains}\n")
        for chain, result in enumerate(chains):
            handle.write(f"+length{chain}={result['length']}\n")
            handle.write(f"+invert{chain}={result['inversions'] % 2}\n")


if __name__ == "__main__":
    main()
