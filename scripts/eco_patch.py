#!/usr/bin/env python3
"""Database commands that build the changed logic of a patched synthesis into a routed block."""
import argparse
import gzip
import random
import re
import subprocess
import sys
from pathlib import Path

VECTORS = 16384
MASK = (1 << VECTORS) - 1


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match:
                    cell = cells.setdefault(match.group(1), {"directions": {}, "functions": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match and pin:
                    cell["directions"][pin] = match.group(1)
                    continue
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match and pin:
                    cell["functions"][pin] = match.group(1)
                    continue
                if re.match(r"(ff|ff_bank|latch|statetable|clock_gating_integrated_cell)\b", text):
                    cell["sequential"] = True
    return cells


def split_terms(text):
    """Net names of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    terms = []
    for part in re.findall(r"\\\S+|[^,\s]+", text):
        terms.append(part)
    return terms


def net_name(term):
    return term[1:] if term.startswith("\\") else term


class Netlist:
    def __init__(self, path, library):
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        text = Path(path).read_text()
        module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            sys.exit(f"eco patch: no module in {path}")
        body = module.group(2)
        for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = (int(value) for value in width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        if re.search(r"^\s*assign\b", body, re.M):
            sys.exit(f"eco patch: {path} has assign statements, which this reader does not take")
        pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
        for master, name, connections in pattern.findall(body):
            if master in ("input", "output", "wire", "module"):
                continue
            if master not in library:
                sys.exit(f"eco patch: {master} of {name} is in no library")
            cell = library[master]
            pins = {}
            for pin, terms in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", connections):
                names = [net_name(term) for term in split_terms(terms)]
                if len(names) == 1 and pin in cell["directions"]:
                    pins[pin] = names[0]
                else:
                    for index, net in enumerate(reversed(names)):
                        pins[f"{pin}[{index}]"] = net
            self.instances[net_name(name)] = (master, pins)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin, library) == "output":
                    self.drivers[net] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
        self.library = library

    @staticmethod
    def direction(master, pin, library):
        directions = library[master]["directions"]
        base = pin.split("[")[0]
        if pin in directions:
            return directions[pin]
        if base in directions:
            return directions[base]
        sys.exit(f"eco patch: {master} has no pin {pin}")

    def combinational(self, name):
        master, _ = self.instances[name]
        cell = self.library[master]
        return not cell["sequential"] and bool(cell["functions"])

    def endpoints(self):
        """Register, clock gate and macro inputs, and output ports, with the net on each."""
        points = {}
        for name, (master, pins) in self.instances.items():
            if self.combinational(name):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin, self.library) == "input":
                    points[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points


def anchor_of(netlist, net):
    """The register, clock gate, macro or port that drives a net, or None for logic."""
    driver = netlist.drivers.get(net)
    if driver is None:
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return ("constant", net[-1])
        sys.exit(f"eco patch: net {net} has no driver")
    if driver[0] == "port" or not netlist.combinational(driver[0]):
        return driver
    return None


def python_function(expression):
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return text


def evaluate(netlist, net, values, of_anchor, of_cell):
    """Value of a net from its anchors up, each net once: of_cell(master, pin, {input pin: value})."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        anchor = anchor_of(netlist, current)
        if anchor is not None:
            values[current] = of_anchor(anchor)
            stack.pop()
            continue
        name, pin = netlist.drivers[current]
        master, pins = netlist.instances[name]
        inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                  if Netlist.direction(master, input_pin, netlist.library) == "input"}
        missing = [input_net for input_net in inputs.values() if input_net not in values]
        if missing:
            stack.extend(missing)
            continue
        values[current] = of_cell(master, pin, {input_pin: values[input_net] for input_pin, input_net in inputs.items()})
        stack.pop()
    return values[net]


def simulated(netlist):
    """Net values over the same random vectors of every anchor, in both netlists."""
    values = {}

    def of_anchor(anchor):
        if anchor[0] == "constant":
            return MASK if anchor[1] == "1" else 0
        return random.Random(repr(anchor)).getrandbits(VECTORS)

    def of_cell(master, pin, inputs):
        function = netlist.library[master]["functions"][pin]
        if function in ("0", "1"):
            return MASK if function == "1" else 0
        return eval(python_function(function), {}, inputs) & MASK

    return lambda net: evaluate(netlist, net, values, of_anchor, of_cell)


def structure(netlist, table):
    """Hash-consed structure of nets: equal ids mean equal logic."""
    values = {}

    def of_anchor(anchor):
        return table.setdefault(("anchor",) + tuple(anchor), len(table))

    def of_cell(master, pin, inputs):
        function = netlist.library[master]["functions"][pin].replace(" ", "")
        if len(inputs) == 1 and function in inputs:
            return inputs[function]
        return table.setdefault((function,) + tuple(sorted(inputs.items())), len(table))

    return lambda net: evaluate(netlist, net, values, of_anchor, of_cell)


def smt_expression(function, names):
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[!*+()]", function)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            result = disjunction()
            position += 1
            return result
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return names[token]

    def chain(operator, operation, term):
        nonlocal position
        terms = [term()]
        while position < len(tokens) and tokens[position] == operator:
            position += 1
            terms.append(term())
        return terms[0] if len(terms) == 1 else f"({operation} " + " ".join(terms) + ")"

    def disjunction():
        return chain("+", "or", lambda: chain("*", "and", primary))

    if function.strip() in ("0", "1"):
        return "true" if function.strip() == "1" else "false"
    return disjunction()


def smt_cone(netlist, net, prefix, anchors, symbols, lines):
    """Define every net of a cone as a formula over anchor constants; return the net's symbol."""

    def of_anchor(anchor):
        return anchors.setdefault(anchor, f"a{len(anchors)}")

    def of_cell(master, pin, inputs):
        symbol = f"{prefix}{len(lines)}"
        lines.append(f"(define-fun {symbol} () Bool {smt_expression(netlist.library[master]['functions'][pin], inputs)})")
        return symbol

    return evaluate(netlist, net, symbols, of_anchor, of_cell)


def solve_differences(released, patched, pairs):
    """Ask the solver, in one session, which pairs of cones can differ."""
    anchors = {}
    released_symbols = {}
    patched_symbols = {}
    definitions = []
    checks = []
    for released_net, patched_net in pairs:
        left = smt_cone(released, released_net, "r", anchors, released_symbols, definitions)
        right = smt_cone(patched, patched_net, "p", anchors, patched_symbols, definitions)
        checks.append(f"(push 1)\n(assert (not (= {left} {right})))\n(check-sat)\n(pop 1)")
    lines = [f"(declare-const {symbol} Bool)" for symbol in anchors.values()]
    lines += definitions + checks
    result = subprocess.run(["z3", "-in", "-T:1800"], input="\n".join(lines) + "\n", capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
        sys.exit(f"eco patch: the solver gave {len(answers)} answers for {len(pairs)} checks ({result.stderr.strip()[:200]})")
    return [answer == "sat" for answer in answers]


def fanout_nets(netlist, scope):
    """Nets that registers, clock gates and macros under the scope reach through logic alone."""
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        if not netlist.combinational(name):
            continue
        outputs = [net for pin, net in pins.items() if Netlist.direction(master, pin, netlist.library) == "output"]
        for pin, net in pins.items():
            if Netlist.direction(master, pin, netlist.library) == "input":
                loads.setdefault(net, []).extend(outputs)
    reached = set()
    stack = [net for net, driver in netlist.drivers.items() if driver[0] != "port" and driver[0].startswith(scope)
             and not netlist.combinational(driver[0])]
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        stack.extend(loads.get(net, []))
    return reached


def cone(netlist, net, cells):
    """Collect the logic cells behind a net, down to anchors."""
    stack = [net]
    while stack:
        current = stack.pop()
        if anchor_of(netlist, current) is not None:
            continue
        name, _ = netlist.drivers[current]
        if name in cells:
            continue
        cells.add(name)
        master, pins = netlist.instances[name]
        for pin, input_net in pins.items():
            if Netlist.direction(master, pin, netlist.library) == "input":
                stack.append(input_net)


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the changed RTL module")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = read_liberty(arguments.lib)
    released = Netlist(arguments.released, library)
    patched = Netlist(arguments.patched, library)

    released_points = released.endpoints()
    patched_points = patched.endpoints()
    if set(released_points) != set(patched_points):
        only = sorted(set(released_points) ^ set(patched_points))
        sys.exit(f"eco patch: the netlists have different endpoints, first {only[:5]}")

    # equal structure is equal logic, unequal values are a change, and the solver decides the rest
    released_values = simulated(released)
    patched_values = simulated(patched)
    table = {}
    released_structure = structure(released, table)
    patched_structure = structure(patched, table)
    released_reach = fanout_nets(released, arguments.scope)
    patched_reach = fanout_nets(patched, arguments.scope)
    compared = [point for point in sorted(patched_points)
                if point[0].startswith(arguments.scope) or released_points[point] in released_reach
                or patched_points[point] in patched_reach]
    changed = []
    undecided = []
    for point in compared:
        if released_structure(released_points[point]) == patched_structure(patched_points[point]):
            continue
        if released_values(released_points[point]) != patched_values(patched_points[point]):
            changed.append(point)
            continue
        undecided.append(point)
    solved = len(undecided)
    answers = solve_differences(released, patched, [(released_points[point], patched_points[point]) for point in undecided])
    changed += [point for point, answer in zip(undecided, answers) if answer]
    changed.sort()
    if not changed:
        sys.exit("eco patch: no endpoint differs between the netlists")
    if any(point[0] == "port" for point in changed):
        sys.exit("eco patch: an output port differs, which this patch does not take")

    cells = set()
    for point in changed:
        cone(patched, patched_points[point], cells)

    # nets of the cone: its anchors come from the routed design, the rest are new
    anchors = {}
    new_nets = []
    for name in sorted(cells):
        master, pins = patched.instances[name]
        for pin, net in pins.items():
            anchor = anchor_of(patched, net)
            if anchor is not None:
                anchors[net] = anchor
            elif net not in new_nets:
                new_nets.append(net)
    for point in changed:
        net = patched_points[point]
        anchor = anchor_of(patched, net)
        if anchor is not None:
            anchors[net] = anchor
        elif net not in new_nets:
            new_nets.append(net)
    if any(anchor[0] == "constant" for anchor in anchors.values()):
        sys.exit("eco patch: a constant net in the cone, which this patch does not take")

    def cell_name(name):
        return arguments.prefix + name.strip("_").replace(".", "_").replace("[", "_").replace("]", "_").replace("$", "_")

    lines = []
    lines.append("# generated by scripts/eco_patch.py from")
    lines.append(f"# {arguments.released} and {arguments.patched}")
    lines.append(f"set eco_changed {{{' '.join(tcl_name(f'{point[0]}/{point[1]}') for point in changed)}}}")
    lines.append("set eco_cells {}")
    lines.append("set eco_nets {}")
    lines.append("set eco_endpoints {}")
    lines.append("")
    lines.append("# nets of the routed design that the cone reads")
    net_variable = {}
    for index, net in enumerate(sorted(anchors)):
        anchor = anchors[net]
        variable = f"anchor_{index}"
        net_variable[net] = variable
        if anchor[0] == "port":
            lines.append(f"set {variable} [eco_port_net {tcl_name(anchor[1])}]")
        else:
            lines.append(f"set {variable} [eco_pin_net {tcl_name(anchor[0])} {anchor[1]}]")
    lines.append("")
    lines.append("# new nets")
    for index, net in enumerate(new_nets):
        variable = f"net_{index}"
        net_variable[net] = variable
        lines.append(f"set {variable} [eco_net {arguments.prefix}net_{index}]")
    lines.append("")
    lines.append("# cells of the patched cones")
    for name in sorted(cells):
        master, pins = patched.instances[name]
        lines.append(f"set cell [eco_cell {cell_name(name)} {master}]")
        for pin, net in sorted(pins.items()):
            lines.append(f"eco_connect $cell {pin} ${net_variable[net]}")
    lines.append("")
    lines.append("# endpoints onto the patched cones")
    for point in changed:
        lines.append(f"eco_move {tcl_name(point[0])} {point[1]} ${net_variable[patched_points[point]]}")
    Path(arguments.tcl).write_text("\n".join(lines) + "\n")

    report = [f"endpoints {len(patched_points)}, compared {len(compared)} in the fan-out of {arguments.scope}, "
              f"decided by the solver {solved}"]
    report.append(f"changed endpoints {len(changed)}")
    report += [f"  {point[0]}/{point[1]}" for point in changed]
    report.append(f"cone cells {len(cells)}")
    report.append(f"anchors {len(anchors)}")
    report += [f"  {anchor[0]}/{anchor[1]}" for anchor in sorted(anchors.values())]
    report.append(f"new nets {len(new_nets)}")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:2] + [f"cone cells {len(cells)}", f"anchors {len(anchors)}"]))


main()
