#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist and write their lengths and polarities for the shift bench."""
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
PASS_CELLS = re.compile(r"^(BUF|INV|HB|CKINV)")
KEYWORDS = {"logic", "wire", "reg", "signed", "unsigned", "input", "output", "inout"}


def tokens_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def port_directions(path):
    """Port directions of every module in a cell or macro model file."""
    directions = {}
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        pins = {}
        for kind, declaration in re.findall(r"\b(input|output|inout)\b([^;()]*?)(?=[;)]|\binput\b|\boutput\b|\binout\b)", body):
            for item in declaration.split(","):
                words = [word for word in re.findall(r"[A-Za-z_]\w*", re.sub(r"\[.*?\]", "", item)) if word not in KEYWORDS]
                if words:
                    pins[words[-1]] = kind
        directions[name] = pins
    return directions


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def bits_of(module, name, select=None):
    if select is not None:
        return [f"{name}[{index}]" for index in select]
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        text = digits
    else:
        text = format(int(digits, 16 if base == "h" else 10), "b")
    return ["'" + bit for bit in text.rjust(int(width), "0")[-int(width):]]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise SyntaxError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def expression(self, module):
        """Bits of an expression, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return bits_of(module, token, range(high, low + step, step))
        return bits_of(module, token)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.take()
            if keyword in ("input", "output", "inout", "wire"):
                span = None
                if self.peek() == "[":
                    self.take()
                    high = int(self.take())
                    self.take(":")
                    span = (high, int(self.take()))
                    self.take("]")
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((keyword, name, pins))
        self.take("endmodule")
        return module


class Design:
    """The netlist flattened to leaf cells, with nets joined across the hierarchy and assigns."""

    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.leaves = []
        top_module = modules[top]
        binding = {}
        self.ports = {}
        for port in top_module.ports:
            for bit in bits_of(top_module, port):
                binding[bit] = self.net(bit)
                self.ports[bit] = (top_module.directions[port], binding[bit])
        self.flatten(top_module, "", binding)

    def net(self, name):
        self.parent.setdefault(name, name)
        return name

    def find(self, name):
        root = name
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[name] != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def local(self, prefix, binding, bit):
        if bit.startswith("'"):
            return self.net(bit)
        return binding[bit] if bit in binding else self.net(prefix + bit)

    def flatten(self, module, prefix, binding):
        for left, right in module.assigns:
            for first, second in zip(left, right):
                self.join(self.local(prefix, binding, first), self.local(prefix, binding, second))
        for cell, name, pins in module.instances:
            inner = name.lstrip("\\") if name.startswith("\\") else name
            path = prefix + inner + "/"
            if cell in self.modules:
                child = self.modules[cell]
                child_binding = {}
                for pin, bits in pins.items():
                    for port_bit, bit in zip(bits_of(child, pin), bits):
                        child_binding[port_bit] = self.local(prefix, binding, bit)
                self.flatten(child, path, child_binding)
            else:
                self.leaves.append((prefix + inner, cell, {pin: [self.local(prefix, binding, bit) for bit in bits]
                                                         for pin, bits in pins.items()}))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", default=[], help="cell and macro models, for pin directions")
    parser.add_argument("--clock", action="append", default=[], metavar="CHAINS=PORT",
                        help="clock port of chains, as 19=ring_clk or 16-18=core_clk")
    parser.add_argument("--default-clock", default="core_clk")
    parser.add_argument("--out", required=True, help="include file for the shift bench")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    directions = {}
    for path in args.cells:
        directions.update(port_directions(path))
    modules = {}
    for path in args.netlists:
        tokens = Parser(tokens_of(open(path).read()))
        while tokens.peek() is not None:
            if tokens.peek() == "module":
                module = tokens.module()
                modules[module.name] = module
            else:
                tokens.take()
    if args.top not in modules:
        sys.exit(f"scan chains: no module {args.top} in {' '.join(args.netlists)}")
    for name, module in modules.items():
        directions[name] = module.directions

    design = Design(modules, args.top)
    leaves = {name: pins for name, cell, pins in design.leaves}
    loads = defaultdict(list)
    drivers = {}
    scan_flops = []
    spare_flops = []
    unknown = set()
    for name, cell, pins in design.leaves:
        if not pins:
            continue
        if cell not in directions:
            unknown.add(cell)
            continue
        for pin, nets in pins.items():
            for net in nets:
                net = design.find(net)
                if directions[cell].get(pin) == "output":
                    drivers[net] = (name, cell, pin, pins)
                else:
                    loads[net].append((name, cell, pin, pins))
        if "SI" in pins and "SE" in pins:
            # spare flops are tied low and kept off the chains, which the spare check holds
            if name.rpartition("/")[2].startswith("spare_"):
                spare_flops.append(name)
            else:
                scan_flops.append(name)
    if unknown:
        sys.exit(f"scan chains: no model for {' '.join(sorted(unknown))}")
    port_nets = {design.find(net): bit for bit, (kind, net) in design.ports.items()}

    def buffered(start):
        reached = {start: 0}
        queue = [start]
        while queue:
            net = queue.pop()
            for name, cell, pin, pins in loads[net]:
                if PASS_CELLS.match(cell) and pin == "A":
                    output = design.find(pins["Y"][0])
                    if output not in reached:
                        reached[output] = (reached[net] + cell.startswith(("INV", "CKINV"))) % 2
                        queue.append(output)
        return reached

    clock_roots = {}

    def clock_root(net):
        if net in clock_roots:
            return clock_roots[net]
        root = port_nets.get(net)
        if root is None and net in drivers:
            name, cell, pin, pins = drivers[net]
            source = "A" if PASS_CELLS.match(cell) else "CLK" if cell.startswith("ICG") else None
            root = clock_root(design.find(pins[source][0])) if source else f"{name}/{pin}"
        clock_roots[net] = root or "undriven"
        return clock_roots[net]

    chain_ports = sorted((int(re.search(r"\[(\d+)\]", bit).group(1)) for bit in design.ports if bit.startswith("scan_in[")))
    clocks = {}
    for entry in args.clock:
        span, port = entry.split("=")
        first, _, last = span.partition("-")
        for chain in range(int(first), int(last or first) + 1):
            clocks[chain] = port

    failures = 0
    seen = {}
    lengths = []
    inverted = []
    for chain in chain_ports:
        net = design.find(design.ports[f"scan_in[{chain}]"][1])
        end = design.find(design.ports[f"scan_out[{chain}]"][1])
        expected_clock = clocks.get(chain, args.default_clock)
        inversions = 0
        flops = []
        problem = None
        while True:
            reached = buffered(net)
            stages = [(loads_entry[0], parity) for candidate, parity in reached.items()
                      for loads_entry in loads[candidate] if loads_entry[2] == "SI"]
            if end in reached and stages:
                problem = f"forks after {len(flops)} flops to scan_out[{chain}] and {stages[0][0]}"
                break
            if end in reached:
                inversions += reached[end]
                break
            if len(stages) != 1:
                problem = f"{'forks' if stages else 'ends'} after {len(flops)} flops" + \
                          (f" at {' '.join(name for name, parity in stages)}" if stages else "")
                break
            flop, parity = stages[0]
            if flop in seen:
                problem = f"reaches {flop} of chain {seen[flop]} again"
                break
            seen[flop] = chain
            flops.append(flop)
            inversions += parity + 1
            net = design.find(leaves[flop]["QN"][0])
        wrong_clock = [flop for flop in flops if clock_root(design.find(leaves[flop]["CLK"][0])) != expected_clock]
        if problem:
            print(f"fail: chain {chain} {problem}")
            failures += 1
        elif wrong_clock:
            print(f"fail: chain {chain} has {len(wrong_clock)} flops off {expected_clock}, first {wrong_clock[0]}")
            failures += 1
        else:
            print(f"pass: chain {chain} runs through {len(flops)} flops on {expected_clock}, "
                  f"{'inverted' if inversions % 2 else 'upright'} at scan_out[{chain}]")
        lengths.append(len(flops))
        inverted.append(inversions % 2)

    stray = [flop for flop in scan_flops if flop not in seen]
    if stray:
        print(f"fail: {len(stray)} of {len(scan_flops)} scan flops on no chain, first {stray[0]}")
        failures += 1
    else:
        print(f"pass: all {len(scan_flops)} scan flops on a chain")
    if spare_flops:
        print(f"note: {len(spare_flops)} spare flops left out")

    with open(args.out, "w") as out:
        out.write(f"localparam int CHAINS = {len(chain_ports)};\n")
        out.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n")
        out.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(bit) for bit in inverted)}}};\n")
    print(f"scan chains: {failures} failed")
    sys.exit(1 if failures else 0)


main()
