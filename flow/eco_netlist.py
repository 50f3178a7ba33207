"""Flat gate-level netlist of the routed block, with cell functions from the kit's Liberty.

Used by the metal-only ECO to find nets of release 1.1's routed netlist by their logic function:
each net gets a signature, its values over random register and port states, which is compared with
the signature of a function written over the same registers.
"""

import gzip
import os
import random
import re

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIB_GROUPS = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|SDFH|ASYNC)")


def read_liberty_functions(flavors=("L", "SL")):
    """Cell name -> (inputs, {output: function}) for the combinational cells."""
    cells = {}
    names = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
    for flavor in flavors:
        for group in LIB_GROUPS:
            matches = [name for name in os.listdir(LIB_DIR)
                       if name.startswith(f"asap7sc7p5t_{group}_{names[flavor]}_TT_nldm")
                       and "FAKE" not in name]
            for name in matches:
                path = os.path.join(LIB_DIR, name)
                opener = gzip.open if name.endswith(".gz") else open
                with opener(path, "rt") as handle:
                    text = handle.read()
                for cell_match in re.finditer(r"\n\s*cell \((\w+)\) \{", text):
                    cell = cell_match.group(1)
                    start = cell_match.end()
                    end = text.find("\n  cell (", start)
                    body = text[start:end if end > 0 else len(text)]
                    inputs, outputs = [], {}
                    for pin_match in re.finditer(r"\n\s*pin \((\w+)\) \{", body):
                        pin = pin_match.group(1)
                        chunk = body[pin_match.end():pin_match.end() + 4000]
                        direction = re.search(r"direction : (\w+)", chunk)
                        if not direction:
                            continue
                        if direction.group(1) == "input":
                            inputs.append(pin)
                        else:
                            function = re.search(r'\n\s*function : "([^"]+)"', chunk.split("timing ()")[0])
                            outputs[pin] = function.group(1) if function else None
                    cells[cell] = (inputs, outputs)
    return cells


def compile_function(expression):
    """Liberty function -> Python expression over pin names, with MASK for all ones."""
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", text)
    text = re.sub(r"\b1\b", "MASK", text)
    return text


class Netlist:
    def __init__(self, path):
        self.instances = {}   # name -> (master, {pin: net})
        self.inputs, self.outputs = [], []
        text = open(path).read()
        body = text[text.find(";", text.find("module")) + 1:]
        for match in re.finditer(r"^\s*(input|output)\s+(\[[^\]]+\]\s*)?([^;]+);", body, re.M):
            width = match.group(2)
            names = [name.strip() for name in match.group(3).split(",")]
            for name in names:
                if width:
                    high, low = [int(x) for x in width.strip()[1:-1].split(":")]
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if match.group(1) == "input" else self.outputs).extend(bits)
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(body):
            master, name, pins = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            connections = {}
            for pin_match in re.finditer(r"\.(\w+)\(([^()]*)\)", pins):
                net = pin_match.group(2).strip().lstrip("\\").strip()
                if net:
                    connections[pin_match.group(1)] = net
            self.instances[name] = (master, connections)

    def drivers_and_loads(self, cells):
        driver, loads = {}, {}
        for name, (master, connections) in self.instances.items():
            outputs = cells[master][1] if master in cells else {}
            for pin, net in connections.items():
                if pin in outputs or pin in ("QN", "Q", "GCLK") or (master not in cells and pin.startswith(("rd_out", "Q"))):
                    driver[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            driver[port] = ("<port>", port)
        return driver, loads


class Simulator:
    """Bit-parallel evaluation of the combinational logic from registers, macros and ports."""

    def __init__(self, netlist, cells, patterns=512, seed=1):
        self.netlist, self.cells = netlist, cells
        self.width = patterns
        self.mask = (1 << patterns) - 1
        self.random = random.Random(seed)
        self.driver, self.loads = netlist.drivers_and_loads(cells)
        self.values = {}
        self.register_q = {}
        self.order = self._order()

    def _order(self):
        combinational = [name for name, (master, _) in self.netlist.instances.items()
                         if master in self.cells and not SEQUENTIAL.match(master)
                         and any(f is not None for f in self.cells[master][1].values())]
        dependencies = {}
        members = set(combinational)
        for name in combinational:
            master, connections = self.netlist.instances[name]
            inputs = self.cells[master][0]
            sources = set()
            for pin in inputs:
                net = connections.get(pin)
                if net is not None and net in self.driver:
                    source = self.driver[net][0]
                    if source in members:
                        sources.add(source)
            dependencies[name] = sources
        order, done, visiting = [], set(), set()
        for start in combinational:
            stack = [(start, False)]
            while stack:
                node, expanded = stack.pop()
                if node in done:
                    continue
                if expanded:
                    done.add(node)
                    order.append(node)
                    continue
                stack.append((node, True))
                for source in dependencies[node]:
                    if source not in done:
                        stack.append((source, False))
        return order

    def randomize(self, fixed=None):
        fixed = fixed or {}
        values = {}
        for port in self.netlist.inputs:
            values[port] = self.random.getrandbits(self.width)
        for name, (master, connections) in self.netlist.instances.items():
            if master in self.cells and not SEQUENTIAL.match(master):
                outputs = self.cells[master][1]
                if all(f is None for f in outputs.values()) or master.startswith("TIE"):
                    for pin, net in connections.items():
                        if master.startswith("TIEHI"):
                            values[net] = self.mask
                        elif master.startswith("TIELO"):
                            values[net] = 0
                continue
            # registers, clock gates and macros are cut points
            for pin, net in connections.items():
                if self.driver.get(net, (None,))[0] == name:
                    if pin == "QN":
                        q = self.random.getrandbits(self.width)
                        self.register_q[name] = q
                        values[net] = ~q & self.mask
                    else:
                        values[net] = self.random.getrandbits(self.width)
        values.update(fixed)
        self.values = values
        self.evaluate()

    def evaluate(self):
        values, mask = self.values, self.mask
        compiled = {}
        for name in self.order:
            master, connections = self.netlist.instances[name]
            inputs, outputs = self.cells[master]
            local = {pin: values.get(connections.get(pin), 0) for pin in inputs}
            for pin, function in outputs.items():
                if function is None or pin not in connections:
                    continue
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile(compile_function(function), key[0], "eval")
                values[connections[pin]] = eval(compiled[key], {"MASK": mask}, {"v": local}) & mask

    def q(self, register_prefix):
        """Value of the register whose instance name starts with register_prefix (Q, not QN)."""
        hits = [name for name in self.register_q if name.startswith(register_prefix + "$") or name == register_prefix]
        if len(hits) != 1:
            raise KeyError(f"{register_prefix}: {len(hits)} registers")
        return self.register_q[hits[0]]

    def find(self, signature):
        """Nets equal to the signature, and nets equal to its complement."""
        inverse = ~signature & self.mask
        same = [net for net, value in self.values.items() if value == signature]
        complement = [net for net, value in self.values.items() if value == inverse]
        return same, complement

    def set_q(self, register_prefix, value):
        """Forces a register's Q (all patterns) before evaluate()."""
        hits = [name for name in self.register_q if name.startswith(register_prefix + "$") or name == register_prefix]
        if len(hits) != 1:
            raise KeyError(f"{register_prefix}: {len(hits)} registers")
        name = hits[0]
        value &= self.mask
        self.register_q[name] = value
        qn = self.netlist.instances[name][1].get("QN")
        if qn is not None:
            self.values[qn] = ~value & self.mask
