#!/usr/bin/env python3
"""Cut the registers of one instance, with the logic in front of them, out of a flat netlist as a module."""

import argparse
import collections
import gzip
import re
import sys

CONSTANT = re.compile(r"\d+'[bh][0-9a-fA-F]+")


def group_body(text, start):
    depth = 1
    for brace in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if brace.group(0) == "{" else -1
        if depth == 0:
            return text[start:brace.start()]
    raise ValueError("unbalanced braces")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            if match.group(1) not in wanted or match.group(1) in cells:
                continue
            body = group_body(text, match.end())
            pins = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None,
                    "clock": bool(re.search(r"\bclock\s*:\s*true", pin_body)),
                }
            flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{", body)
            state = None
            if flop:
                next_state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", group_body(body, flop.end()))
                state = (flop.group(1), flop.group(2), next_state.group(1))
            logic = any(pin["function"] for pin in pins.values())
            cells[match.group(1)] = {
                "pins": pins,
                "flop": state,
                "opaque": not state and (not logic or bool(re.search(r"\b(latch|statetable)\s*\(", body))),
            }
    return cells


def evaluate(expression, values):
    python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"values['{match.group(1)}']", expression)
    python = python.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(python, {}, {"values": values}))


def inverts(cell, pin):
    """True when the flop's output pin holds the complement of the value that it took from D."""
    first, second, next_state = cell["flop"]
    stored = evaluate(next_state, collections.defaultdict(bool, D=True))
    return not evaluate(cell["pins"][pin]["function"], {first: stored, second: not stored})


def unread(cell, pin, held):
    """True when, with the held pins at their values, the next state does not depend on the pin."""
    for data in (False, True):
        values = [evaluate(cell["flop"][2], collections.defaultdict(bool, held, D=data, **{pin: level}))
                  for level in (False, True)]
        if values[0] != values[1]:
            return False
    return True


def read_netlist(path, top):
    with open(path) as source:
        text = source.read()
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"cut_module: module {top} not found in {path}")
    body = text[header.end():text.index("endmodule", header.end())]
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit(f"cut_module: {path} has assign statements, which are not read")

    ports = set()
    declaration = re.compile(r"^\s*(?:input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
    for high, low, name in declaration.findall(body):
        name = name.lstrip("\\")
        if high:
            ports.update(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        else:
            ports.add(name)

    instances = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
    net = re.compile(r"(\\\S+|\w+)(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+")
    for cell, name, connections in instance.findall(body):
        if cell in ("input", "output", "inout", "wire"):
            continue
        pins = {}
        for pin, text in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
            text = text.strip()
            bits = [text]
            if text.startswith("{") and text.endswith("}"):
                bits = [bit.strip() for bit in reversed(text[1:-1].split(","))]
            for index, bit in enumerate(bits):
                if bit and not net.fullmatch(bit):
                    sys.exit(f"cut_module: {path}: pin {pin} of {name} is connected to '{bit}', which is not read")
                if bit:
                    pins[f"{pin}[{index}]" if len(bits) > 1 else pin] = re.sub(r"\s+\[", "[", bit).lstrip("\\")
        instances[name.lstrip("\\")] = (cell, pins)
    return ports, instances


def read_boundary(path):
    kinds = {"input": {}, "output": {}, "clock": {}, "hold": {}}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 3 or words[0] not in kinds:
                sys.exit(f"cut_module: {path}:{number}: expected 'input|output|clock|hold NAME OBJECT'")
            kinds[words[0]][words[1]] = words[2]
    return kinds["input"], kinds["output"], kinds["clock"], kinds["hold"]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def register_name(instance):
    return re.sub(r"\$_\w+_$", "", instance)


class Netlist:
    def __init__(self, ports, instances, library):
        self.ports = ports
        self.instances = instances
        self.library = library
        self.index()

    def index(self):
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)

    def direction(self, cell, pin):
        pins = self.library[cell]["pins"]
        return pins.get(pin, pins.get(pin.partition("[")[0], {})).get("direction")

    def is_register(self, name):
        return self.library[self.instances[name][0]]["flop"] is not None

    def cone(self, nets, problems):
        """Logic cells in front of the nets, and the registers and ports where it ends."""
        cells, leaves, seen = set(), set(), set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen or CONSTANT.fullmatch(net):
                continue
            seen.add(net)
            if net in self.ports:
                leaves.add(("port", net, None))
                continue
            if net not in self.driver:
                problems.append(f"net {net} has no driver")
                continue
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            if self.is_register(name):
                leaves.add(("register", name, pin))
                continue
            if self.library[cell]["opaque"]:
                problems.append(f"the logic reaches {cell} {name}")
                continue
            cells.add(name)
            stack.extend(net for pin, net in pins.items() if self.direction(cell, pin) == "input")
        return cells, leaves

    def trace(self, net):
        """The port behind a chain of buffers and inverters, with the number of inversions."""
        inversions = 0
        while net not in self.ports:
            if net not in self.driver:
                return None, inversions
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            inputs = [input_pin for input_pin in pins if self.direction(cell, input_pin) == "input"]
            function = self.library[cell]["pins"][pin]["function"]
            if len(inputs) != 1 or function not in (inputs[0], "!" + inputs[0], "(!" + inputs[0] + ")"):
                return None, inversions
            inversions += function != inputs[0]
            net = pins[inputs[0]]
        return net, inversions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", required=True, help="hierarchical name of the instance, such as u_counters")
    parser.add_argument("--module", required=True, help="name of the written module")
    parser.add_argument("--boundary", required=True, help="the registers and ports that drive the module's inputs")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--cone", action="append", default=[], help="a register whose input logic is reported")
    parser.add_argument("--change", help="a bad case, 'swap REGISTER CELL PIN PIN', which changes one gate")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    ports, instances = read_netlist(args.netlist, args.top)
    library = read_liberty(args.liberty, {cell for cell, pins in instances.values()})
    missing = sorted({cell for cell, pins in instances.values()} - set(library))
    if missing:
        sys.exit(f"cut_module: cells in no Liberty file: {' '.join(missing)}")
    netlist = Netlist(ports, instances, library)
    inputs, outputs, clocks, holds = read_boundary(args.boundary)
    prefix = args.instance + "."
    problems = []
    report = [f"netlist {args.netlist}"]

    def register(name):
        found = [instance for instance in instances
                 if register_name(instance) == prefix + name and netlist.is_register(instance)]
        if len(found) != 1:
            sys.exit(f"cut_module: {len(found)} registers named {prefix}{name}")
        return found[0]

    # bad case
    if args.change:
        with open(args.change) as source:
            words = " ".join(line.split("#")[0] for line in source).split()
        if len(words) != 5 or words[0] != "swap":
            sys.exit(f"cut_module: {args.change}: expected 'swap REGISTER CELL PIN PIN'")
        target = register(words[1])
        cells, _ = netlist.cone([instances[target][1]["D"]], problems)
        chosen = sorted(name for name in cells if instances[name][0].startswith(words[2]))
        if not chosen:
            sys.exit(f"cut_module: no {words[2]} in front of {target}")
        pins = instances[chosen[0]][1]
        pins[words[3]], pins[words[4]] = pins[words[4]], pins[words[3]]
        netlist.index()
        report.append(f"changed: pins {words[3]} and {words[4]} of {instances[chosen[0]][0]} {chosen[0]} swapped")

    # data logic of the instance's registers
    own = sorted(name for name in instances if name.startswith(prefix) and netlist.is_register(name))
    if not own:
        sys.exit(f"cut_module: no register of {args.instance} in {args.netlist}")
    logic, leaves = netlist.cone([instances[name][1]["D"] for name in own], problems)

    # Every register read across the cut must be one that the boundary names, so the module's free inputs stand
    # for exactly the nets that drive them in the flat netlist.
    drivers = {register: port for port, register in inputs.items()}
    read = set()
    for kind, name, pin in sorted(leaves):
        if kind == "port":
            problems.append(f"the logic reads the port {name}")
        elif name.startswith(prefix):
            continue
        elif register_name(name) in drivers:
            read.add(register_name(name))
        else:
            problems.append(f"the logic reads {name}, which the boundary does not name")
    for name in sorted(set(drivers) - read):
        problems.append(f"the boundary names {name}, which the logic does not read")

    # clock and held pins
    held = {pin: held_port.partition("=")[2] == "1" for pin, held_port in holds.items()}
    clock_ports = set(clocks.values())
    tied = {}
    for name in own:
        cell, pins = instances[name]
        for pin, net in pins.items():
            if netlist.direction(cell, pin) != "input" or pin == "D":
                continue
            source, inversions = netlist.trace(net)
            if library[cell]["pins"][pin]["clock"]:
                if source not in clock_ports or inversions % 2:
                    problems.append(f"{name}/{pin} is not a buffered clock port")
            elif pin in holds:
                if source != holds[pin].partition("=")[0] or inversions % 2:
                    problems.append(f"{name}/{pin} is not a buffered copy of {holds[pin]}")
                tied[(name, pin)] = "1'b1" if held[pin] else "1'b0"
            elif unread(library[cell], pin, held):
                tied[(name, pin)] = "1'b0"
            else:
                problems.append(f"{name}/{pin} is neither data, clock nor held")

    if problems:
        for problem in problems:
            print(f"cut_module: {problem}", file=sys.stderr)
        sys.exit(1)

    # the module, with fresh net names and the registers named as inside the instance
    names = {}

    def net_name(net):
        if CONSTANT.fullmatch(net):
            return net
        return names.setdefault(net, f"n{len(names)}")

    clock_name = next(iter(clocks))
    cells = []
    for name in sorted(logic) + own:
        cell, pins = instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if (name, pin) in tied:
                connections.append(f".{pin}({tied[(name, pin)]})")
            elif name in own and library[cell]["pins"][pin]["clock"]:
                connections.append(f".{pin}({clock_name})")
            else:
                connections.append(f".{pin}({net_name(net)})")
        label = name[len(prefix):] if name.startswith(prefix) else name
        cells.append(f"  {cell} \\{label} ({', '.join(connections)});")

    assigns = []
    for kind, name, pin in sorted(leaves):
        if kind == "register" and not name.startswith(prefix):
            invert = "~" if inverts(library[instances[name][0]], pin) else ""
            assigns.append(f"  assign {net_name(instances[name][1][pin])} = {invert}{drivers[register_name(name)]};")
    declarations = []
    input_widths = {}
    for port in list(clocks) + list(inputs):
        base, _, index = port.partition("[")
        input_widths[base] = max(input_widths.get(base, 0), int(index.rstrip("]")) + 1 if index else 0)
    for port, width in input_widths.items():
        declarations.append(f"  input {f'[{width - 1}:0] ' if width else ''}{port};")

    for port, bus in outputs.items():
        bits = {}
        for name in own:
            match = re.fullmatch(re.escape(prefix + bus) + r"\[(\d+)\]", register_name(name))
            if match:
                bits[int(match.group(1))] = name
        if not bits or sorted(bits) != list(range(len(bits))):
            sys.exit(f"cut_module: the registers {prefix}{bus}[N] do not form a bus")
        declarations.append(f"  output [{len(bits) - 1}:0] {port};")
        for bit, name in sorted(bits.items()):
            cell, pins = instances[name]
            pin = next(pin for pin in pins if netlist.direction(cell, pin) == "output")
            invert = "~" if inverts(library[cell], pin) else ""
            assigns.append(f"  assign {port}[{bit}] = {invert}{net_name(pins[pin])};")

    declarations += [f"  wire {name};" for name in names.values()]
    with open(args.output, "w") as result:
        result.write(f"module {args.module}({', '.join(list(input_widths) + list(outputs))});\n")
        result.write("\n".join(declarations + cells + assigns) + "\nendmodule\n")

    # what the cut holds
    report += [
        f"registers of {args.instance}: {len(own)}",
        f"logic cells in front of them: {len(logic)}",
        f"registers read across the cut: the {len(read)} that {args.boundary} names, and no other register or port",
        f"clock pins: buffered from {', '.join(sorted(clock_ports))}; held pins: "
        + ", ".join(f"{pin} buffered from {port}" for pin, port in holds.items()),
    ]
    for name in args.cone:
        cone_cells, cone_leaves = netlist.cone([instances[register(name)][1]["D"]], [])
        kinds = collections.Counter(instances[cell][0].split("_")[0] for cell in cone_cells)
        order = sorted(kinds.items(), key=lambda item: (-item[1], item[0]))
        counts = ", ".join(f"{count} {kind}" for kind, count in order)
        sources = " ".join(sorted((register_name(leaf) for kind, leaf, pin in cone_leaves), key=natural))
        report.append(f"logic in front of {prefix}{name}: {len(cone_cells)} cells ({counts}), reading {sources}")
    with open(args.summary, "w") as result:
        result.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
