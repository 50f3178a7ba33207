#!/usr/bin/env python3
"""Budget of a routed block: the cells that layout adds to synthesis, their area and their power."""

import argparse
import json
import os
import re
import statistics
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

LEF_FILES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef"]
MASTER = re.compile(r"^(?P<function>[A-Z0-9]+)(?P<drive>x[0-9p]+[A-Za-z]*)?_ASAP7_75t_(?P<flavour>[A-Z]+)$")

# Causes of the cells that layout adds, by instance name, first match wins
# The clock tree and the tie cells are found from the netlist itself, ahead of these.
NAME_RULES = [
    ("port buffers, input", r"input\d+$"),
    ("port buffers, output", r"output\d+$"),
    ("port buffers, ECO stage", r"eco_port_\d+$"),
    ("hold cells", r"hold\d+$"),
    ("hold cells, ECO stage", r"eco_hold_(\d+_)?\d+$"),
    ("repair buffers", r"(rebuffer|split|clone|buffer)\d+$"),
    ("rebuilt logic", r"remap\d+$"),
    ("slew and capacitance buffers", r"(load_slew|wire|max_cap|fanout|load)\d+$"),
]
CLOCK_NAMES = re.compile(r"(clkbuf_|aclk_delay|clock_macro_driver_)")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "CORE ENDCAP", "CORE DECAP")
HOLD_CLASSES = ["scan input", "SRAM input", "port", "functional"]


class BudgetError(Exception):
    pass


# Kit views

def read_lefs(paths):
    """Master -> dict(width, height, kind, pins: base name -> (direction, use))."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                name = words[1]
                masters[name] = {"width": 0.0, "height": 0.0, "kind": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None and not masters[name]["kind"]:
                masters[name]["kind"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                masters[name]["width"], masters[name]["height"] = float(words[1]), float(words[3])
            elif words[0] == "PIN" and len(words) == 2:
                pin = re.sub(r"\[\d+\]$", "", words[1])
                masters[name]["pins"].setdefault(pin, ["INPUT", "SIGNAL"])
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin][0] = words[1]
            elif pin and words[0] == "USE":
                masters[name]["pins"][pin][1] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = pin = None
    return masters


def kit_masters(names):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    paths = [platform / name for name in LEF_FILES]
    paths += [platform / f"{name}.lef" for name in sorted(names) if "_ASAP7_" not in name]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise BudgetError(f"LEF missing for {', '.join(missing[:5])}")
    return read_lefs(paths)


# Structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ]+|\d+|[;,.(){}\[\]:=]|\S")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_verilog(path):
    """Returns (ports: bit -> direction, instances: name -> (master, [(pin, [bits])]))."""
    tokens = TOKEN.findall(strip_comments(Path(path).read_text()))
    if "module" not in tokens:
        raise BudgetError(f"{path} holds no module")
    position = tokens.index("module") + 1
    ranges = {}
    directions = {}
    instances = {}

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise BudgetError(f"{path}: unexpected end")
        token = tokens[position]
        if expected is not None and token != expected:
            raise BudgetError(f"{path}: '{expected}' expected near '{' '.join(tokens[position - 3:position + 3])}'")
        position += 1
        return token

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def bits(name):
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression():
        token = take()
        if token == "{":
            found = []
            while True:
                found += expression()
                if take() == "}":
                    return found
        if "'" in token:
            return [None] * int(token.split("'")[0])
        name = name_of(token)
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            high = int(take())
            if tokens[position] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return bits(name)

    take()
    if tokens[position] == "(":
        while take() != ")":
            pass
    take(";")
    while True:
        keyword = take()
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            if tokens[position] == "wire":
                take()
            span = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                span = (high, low)
            while True:
                name = name_of(take())
                if span:
                    ranges[name] = span
                if keyword != "wire":
                    for bit in bits(name):
                        directions[bit] = keyword
                if take() == ";":
                    break
        elif keyword == "assign":
            raise BudgetError(f"{path}: an assign statement, which the budget does not follow")
        else:
            name = name_of(take())
            take("(")
            pins = []
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                pins.append((pin, expression() if tokens[position] != ")" else []))
                take(")")
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            if name in instances:
                raise BudgetError(f"{path}: instance {name} twice")
            instances[name] = (keyword, pins)
    return directions, instances


class Netlist:
    """Connectivity of a flat netlist, with pin directions from the kit."""

    def __init__(self, path, parsed, masters):
        self.path = path
        self.ports, self.instances = parsed
        self.masters = masters
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            elif direction == "output":
                self.loads[port].append((None, port))
        for name, (master, pins) in self.instances.items():
            view = masters[master]["pins"]
            inputs, outputs = [], []
            for pin, nets in pins:
                if pin not in view:
                    raise BudgetError(f"{path}: {master} has no pin {pin} ({name})")
                direction = view[pin][0]
                for index, net in enumerate(nets):
                    if net is None:
                        continue
                    bit = f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else pin
                    if direction == "OUTPUT":
                        self.driver[net] = (name, bit)
                        outputs.append((bit, net))
                    else:
                        self.loads[net].append((name, bit))
                        inputs.append((bit, net))
            self.inputs[name] = inputs
            self.outputs[name] = outputs

    def master(self, name):
        return self.instances[name][0]

    def pin_use(self, name, pin):
        return self.masters[self.master(name)]["pins"][re.sub(r"\[\d+\]$", "", pin)][1]

    def input_net(self, name):
        return self.inputs[name][0][1] if self.inputs.get(name) else None

    def clock_net(self, name):
        for pin, net in self.inputs[name]:
            if self.pin_use(name, pin) == "CLOCK":
                return net
        return None

    def output_net(self, name):
        outputs = self.outputs.get(name, [])
        return outputs[0][1] if outputs else None


# Classes of masters

def master_kind(masters, master):
    view = masters[master]
    pins = view["pins"]
    signal = [pin for pin, (direction, use) in pins.items() if use not in ("POWER", "GROUND")]
    inputs = [pin for pin in signal if pins[pin][0] == "INPUT"]
    outputs = [pin for pin in signal if pins[pin][0] == "OUTPUT"]
    clocked = any(use == "CLOCK" for direction, use in pins.values())
    if view["kind"].startswith("BLOCK"):
        return "macro"
    if view["kind"] in PHYSICAL_CLASSES or not signal:
        return "tap" if "WELLTAP" in view["kind"] or "ENDCAP" in view["kind"] else "fill"
    if "TIE" in view["kind"]:
        return "tie"
    if clocked and "GCLK" in pins:
        return "clock gate"
    if clocked:
        return "flop"
    if len(inputs) == 1 and len(outputs) == 1:
        return "repeater"
    return "logic"


def split_master(master):
    found = MASTER.match(master)
    if not found:
        return master, "", ""
    return found["function"], found["drive"] or "", found["flavour"]


# Layout views

def read_def(path):
    """Returns dbu, die box, rows, components: name -> master."""
    rows, components = [], {}
    dbu, die = 1000, None
    inside = False
    pending = ""
    with open(path) as stream:
        for line in stream:
            if inside:
                if line.startswith("END COMPONENTS"):
                    break
                pending += line
                if ";" not in line:
                    continue
                words = pending.split()
                pending = ""
                if len(words) < 3 or words[0] != "-":
                    raise BudgetError(f"{path}: unparsed component '{' '.join(words[:6])}'")
                components[words[1].replace("\\", "")] = words[2]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                             int(words[11]), int(words[12])))
    if not components:
        raise BudgetError(f"{path} has no components")
    return dbu, die, rows, components


def def_names(path):
    names = set()
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    return names


def read_power(path):
    table = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise BudgetError(f"{path}: not a power table (header)")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:6])
        except ValueError:
            raise BudgetError(f"{path}:{number}: unparsed line") from None
        if len(fields) != 6:
            raise BudgetError(f"{path}:{number}: unparsed line")
        table[fields[0]] = (fields[1], internal, switching, leakage, total)
    return table


# Clock network

def clock_network(netlist, kinds):
    """Follows each clock port through repeaters and gates to its sinks."""
    roots = set()
    seen = {}

    def root_of(net):
        path = []
        found = None
        while net is not None:
            if net in seen:
                found = seen[net]
                break
            path.append(net)
            name, pin = netlist.driver.get(net, (None, None))
            if name is None:
                found = pin
                break
            if kinds[name] == "repeater":
                net = netlist.input_net(name)
            elif kinds[name] == "clock gate":
                net = netlist.clock_net(name)
            else:
                break
        for step in path:
            seen[step] = found
        return found

    for name, kind in kinds.items():
        if kind in ("flop", "clock gate"):
            root = root_of(netlist.clock_net(name))
            if root:
                roots.add(root)

    network = {}
    flops = {}
    macro_pins = []
    gates = {}
    into_logic = []
    visited = set()
    for root in sorted(roots):
        pending = [(root, None)]
        while pending:
            net, gate = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for name, pin in netlist.loads.get(net, []):
                if name is None:
                    into_logic.append(f"port {pin}")
                    continue
                kind = kinds[name]
                if kind == "repeater":
                    network[name] = (root, gate)
                    pending.append((netlist.output_net(name), gate))
                elif kind == "clock gate" and netlist.pin_use(name, pin) == "CLOCK":
                    network[name] = (root, gate)
                    gates[name] = (root, gate)
                    pending.append((netlist.output_net(name), name))
                elif kind == "flop" and netlist.pin_use(name, pin) == "CLOCK":
                    flops[name] = (root, gate)
                elif kind == "macro":
                    macro_pins.append((name, pin, root))
                else:
                    into_logic.append(f"{name} {pin}")
    return sorted(roots), network, flops, gates, macro_pins, into_logic


# Hold cells

def hold_chains(netlist, hold_cells, kinds, clock_cells):
    # A chain is followed through hold cells and the plain buffers and inverters behind them, so that an
    # endpoint is the pin of a flop, macro, gate or port. A port buffer ends a chain as a port.
    cells = set(hold_cells)
    ends = {}

    def port_buffer(name, side):
        if name is None or kinds.get(name) != "repeater":
            return False
        net = netlist.input_net(name) if side == "input" else netlist.output_net(name)
        return netlist.ports.get(net) == side

    def endpoints(name):
        if name in ends:
            return ends[name]
        ends[name] = frozenset()
        found = set()
        for load, pin in netlist.loads.get(netlist.output_net(name), []):
            through = load in cells or (load is not None and kinds[load] == "repeater" and load not in clock_cells
                                        and not port_buffer(load, "output"))
            if through:
                found |= endpoints(load)
            else:
                found.add((load, pin))
        ends[name] = frozenset(found)
        return ends[name]

    def start(name):
        while True:
            driver, pin = netlist.driver.get(netlist.input_net(name), (None, None))
            if driver not in cells:
                return driver, pin
            name = driver

    def end_class(load, pin):
        if load is None or port_buffer(load, "output"):
            return "port"
        if kinds[load] == "macro":
            return "SRAM input"
        if kinds[load] == "flop" and pin == "SI":
            return "scan input"
        return "functional"

    classes = {}
    served = {}
    mixed = 0
    for name in hold_cells:
        driver, pin = start(name)
        from_port = (driver is None and pin is not None) or port_buffer(driver, "input")
        kinds_served = set()
        for load, load_pin in endpoints(name):
            kind = end_class(load, load_pin)
            if kind == "functional" and from_port:
                kind = "port"
            kinds_served.add(kind)
            previous = served.get((load, load_pin))
            if previous is None or HOLD_CLASSES.index(kind) < HOLD_CLASSES.index(previous):
                served[(load, load_pin)] = kind
        mixed += len(kinds_served) > 1
        classes[name] = next((kind for kind in HOLD_CLASSES if kind in kinds_served),
                             "port" if from_port else "functional")
    roots = sum(1 for name in hold_cells if netlist.driver.get(netlist.input_net(name), (None,))[0] not in cells)
    return classes, served, Counter(served.values()), mixed, roots


# Register names

def register_group(name):
    base = re.sub(r"\$.*$", "", name)
    base = re.sub(r"(\[\d+\])+$", "", base)
    parts = base.split(".")
    return ".".join([re.sub(r"\d+", "*", part) for part in parts[:-1]] + parts[-1:])


# Budget

def budget(args):
    checks = []
    result = {"run": args.run, "inputs": {"synth": args.synth, "final": args.final, "def": args.def_path,
                                          "floorplan": args.floorplan, "power": args.power}}
    for path in (args.synth, args.final, args.def_path, args.floorplan, args.power, args.figures, *args.stages):
        if path and not Path(path).is_file():
            raise BudgetError(f"{path} is missing")
    if args.logs and not Path(args.logs).is_dir():
        raise BudgetError(f"{args.logs} is not a folder")

    dbu, die, rows, components = read_def(args.def_path)
    parsed_synth = read_verilog(args.synth)
    parsed_final = read_verilog(args.final)
    used = set(components.values())
    for parsed in (parsed_synth, parsed_final):
        used |= {master for master, pins in parsed[1].values()}
    masters = kit_masters(used)
    unknown = sorted(used - set(masters))
    if unknown:
        raise BudgetError(f"no LEF view of {', '.join(unknown[:5])}")
    synth = {name: master for name, (master, pins) in parsed_synth[1].items()}
    final = Netlist(args.final, parsed_final, masters)
    kinds = {name: master_kind(masters, master) for name, (master, pins) in final.instances.items()}
    synth_kinds = {name: master_kind(masters, master) for name, master in synth.items()}

    # Netlist against DEF
    problems = []
    for name, (master, pins) in final.instances.items():
        if name not in components:
            problems.append(f"{name} not in the DEF")
        elif components[name] != master:
            problems.append(f"{name} is {master} in the netlist, {components[name]} in the DEF")
    physical = Counter()
    for name, master in components.items():
        if name in final.instances:
            continue
        kind = master_kind(masters, master) if master in masters else "unknown"
        if kind in ("tap", "fill"):
            physical[kind] += 1
        else:
            problems.append(f"{name} ({master}) in the DEF only")
    checks.append(("def", not problems, f"{len(final.instances)} netlist instances in the DEF with the same master, "
                   f"{physical['tap']} taps and {physical['fill']} fill cells besides" if not problems
                   else f"{len(problems)} mismatches: " + "; ".join(problems[:5])))

    def area(master):
        return masters[master]["width"] * masters[master]["height"]

    standard = {name for name, kind in kinds.items() if kind not in ("macro", "tap", "fill")}
    synth_standard = {name for name, kind in synth_kinds.items() if kind not in ("macro", "tap", "fill")}
    result["cells"] = {"synth": len(synth_standard), "final": len(standard),
                       "macros": sum(1 for kind in kinds.values() if kind == "macro")}

    # Clock network
    roots, network, flops, gates, macro_pins, into_logic = clock_network(final, kinds)
    result["clocks"] = roots

    # Causes of added cells
    added = sorted(standard - synth_standard)
    removed = sorted(synth_standard - standard)
    cause = {}
    unclassified = []
    for name in added:
        if name.startswith("spare_"):
            cause[name] = "spare cells"
        elif kinds[name] == "tie":
            cause[name] = "tie cells"
        elif name in network:
            root = network[name][0]
            if name.startswith("clock_macro_driver"):
                cause[name] = f"clock tree, SRAM clock drivers ({root})"
            elif name.startswith("aclk_delay"):
                cause[name] = f"clock tree, {root} root delay"
            else:
                cause[name] = f"clock tree, {root}"
        elif CLOCK_NAMES.match(name):
            unclassified.append(f"{name} ({final.master(name)}): a clock tree name off the clock network")
        else:
            for label, pattern in NAME_RULES:
                if re.match(pattern, name):
                    cause[name] = label
                    break
            else:
                unclassified.append(f"{name} ({final.master(name)})")
    by_cause = defaultdict(list)
    for name, label in cause.items():
        by_cause[label].append(name)
    removed_by = defaultdict(list)
    for name in removed:
        removed_by["removed buffers and inverters" if synth_kinds[name] == "repeater" else "removed logic"].append(name)

    # Cells kept under another master
    changed = defaultdict(list)
    for name in sorted(standard & synth_standard):
        before, after = synth[name], final.master(name)
        if before == after:
            continue
        old, new = split_master(before), split_master(after)
        if synth_kinds[name] == "flop" and "SI" in masters[after]["pins"] and "SI" not in masters[before]["pins"]:
            label = "scan swap" if old[1:] == new[1:] else "scan swap, resized or Vt swapped"
        elif old[0] != new[0]:
            label = "other function"
        elif old[1] != new[1]:
            label = "resized, same Vt" if old[2] == new[2] else "resized and Vt swapped"
        else:
            label = "Vt swap"
        changed[label].append((name, before, after))

    synth_area = sum(area(synth[name]) for name in synth_standard)
    final_area = sum(area(final.master(name)) for name in standard)
    rows_out = []
    order = sorted(by_cause, key=lambda label: (not label.startswith("clock tree"), -len(by_cause[label])))
    for label in order:
        names = by_cause[label]
        rows_out.append({"cause": label, "cells": len(names), "area": sum(area(final.master(n)) for n in names),
                         "masters": Counter(final.master(n) for n in names).most_common(4)})
    for label, names in sorted(removed_by.items()):
        rows_out.append({"cause": label, "cells": -len(names), "area": -sum(area(synth[n]) for n in names),
                         "masters": Counter(synth[n] for n in names).most_common(4)})
    change_rows = []
    for label in ("scan swap", "scan swap, resized or Vt swapped", "resized, same Vt", "resized and Vt swapped",
                  "Vt swap", "other function"):
        entries = changed.get(label, [])
        change_rows.append({"change": label, "cells": len(entries),
                            "area": sum(area(after) - area(before) for name, before, after in entries),
                            "examples": [f"{before} -> {after}" for name, before, after in entries[:2]]})

    # Closure
    residue = len(standard) - len(synth_standard) - sum(row["cells"] for row in rows_out)
    area_residue = final_area - synth_area - sum(row["area"] for row in rows_out + change_rows)
    checks.append(("unclassified", not unclassified, "every added cell has a cause" if not unclassified
                   else f"{len(unclassified)} cells: " + "; ".join(unclassified[:8])))
    checks.append(("closure", residue == 0 and abs(area_residue) < 0.01,
                   f"layout {len(standard)} - synthesis {len(synth_standard)} = {len(standard) - len(synth_standard)} "
                   f"cells, causes {sum(row['cells'] for row in rows_out)}, residue {residue} cells "
                   f"and {area_residue:.2f} um2"))
    result["added"] = rows_out
    result["changed"] = change_rows
    result["unclassified"] = unclassified
    result["residue"] = {"cells": residue, "area": area_residue}

    # Core and utilization
    sites = {row[0] for row in rows}
    if not rows or any(site not in masters for site in sites):
        raise BudgetError(f"{args.def_path}: no rows, or a row's site has no LEF size")
    row_area = sum(row[3] * row[4] * row[5] / dbu * masters[row[0]]["height"] for row in rows)
    left = min(row[1] for row in rows)
    bottom = min(row[2] for row in rows)
    right = max(row[1] + row[3] * row[5] for row in rows)
    top = max(row[2] + (row[4] - 1) * row[6] + round(masters[row[0]]["height"] * dbu) for row in rows)
    core = (right - left) * (top - bottom) / dbu / dbu
    macro_area = sum(area(master) for master in components.values() if master_kind(masters, master) == "macro")
    tap_area = sum(area(master) for master in components.values() if master_kind(masters, master) == "tap")
    open_rows = row_area - tap_area
    spare_area = sum(area(final.master(name)) for name in standard if name.startswith("spare_"))
    result["core"] = {"die": [(die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu] if die else None,
                      "core": core, "macros": macro_area, "rows": row_area, "halos": core - macro_area - row_area,
                      "taps": tap_area, "open_rows": open_rows, "cells": final_area, "synth_cells": synth_area,
                      "spares": spare_area, "cells_without_spares": final_area - spare_area,
                      "utilization": final_area / open_rows,
                      "utilization_over_core": (final_area + tap_area + macro_area) / core}
    if args.floorplan:
        floorplan = read_def(args.floorplan)
        same = sorted(floorplan[2]) == sorted(rows)
        checks.append(("floorplan", same, "the routed DEF keeps the rows of the floorplan" if same
                       else "the rows differ from the floorplan's"))

    # Hold cells
    hold_cells = [name for name in added if cause.get(name, "").startswith("hold cells")]
    classes, served, served_classes, mixed, chains = hold_chains(final, hold_cells, kinds, network)
    result["hold"] = {"cells": len(hold_cells), "chains": chains, "classes": Counter(classes.values()),
                      "masters": Counter(final.master(name) for name in hold_cells).most_common(),
                      "endpoints": len(served), "endpoint_classes": served_classes, "mixed": mixed,
                      "area": {kind: sum(area(final.master(n)) for n in hold_cells if classes[n] == kind)
                               for kind in HOLD_CLASSES}}

    # Clock gating
    fanout = Counter(gate for flop, (root, gate) in flops.items() if gate)
    gate_fanouts = sorted(fanout.get(gate, 0) for gate in gates)
    gated = [flop for flop, (root, gate) in flops.items() if gate]
    free_running = [flop for flop, (root, gate) in flops.items() if not gate]
    all_flops = [name for name, kind in kinds.items() if kind == "flop" and not name.startswith("spare_")]
    unclocked = sorted(set(all_flops) - set(flops))
    checks.append(("clocks", not unclocked and not into_logic,
                   f"{len(flops)} flops on {', '.join(roots)}, {len(macro_pins)} SRAM clock pins, "
                   f"{len(network)} cells on the clock network" if not unclocked and not into_logic
                   else f"{len(unclocked)} flops reached by no clock port, {len(into_logic)} clock pins into logic: "
                   + "; ".join((unclocked + into_logic)[:5])))
    result["gating"] = {"gates": len(gates), "nested": sum(1 for root, gate in gates.values() if gate),
                        "fanout": [min(gate_fanouts), statistics.median(gate_fanouts), max(gate_fanouts)]
                        if gate_fanouts else None,
                        "gates_without_flops": sum(1 for value in gate_fanouts if value == 0),
                        "flops": len(flops), "gated": len(gated), "free": len(free_running),
                        "by_clock": Counter(root for root, gate in flops.values())}

    # Power
    if args.power:
        table = read_power(args.power)
        missing = sorted(set(components) - set(table))
        extra = sorted(set(table) - set(components))
        other = sorted(name for name in set(components) & set(table) if table[name][0] != components[name])
        same = not missing and not extra and not other
        checks.append(("power", same, f"{len(table)} instances in the table, the same names and masters as the DEF"
                       if same else f"not the table of this block: {len(missing)} DEF instances missing, "
                       f"{len(extra)} others, {len(other)} with another master ("
                       + ", ".join((missing + extra + other)[:3]) + ")"))
    if args.power and same:
        groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        hold_class = {name: classes[name] for name in hold_cells}
        for name, (master, internal, switching, leakage, total) in table.items():
            kind = master_kind(masters, master) if master in masters else "unknown"
            if kind == "macro":
                group = "macros"
            elif name in network:
                group = "clock network, clock gates" if kind == "clock gate" else "clock network, " + \
                    cause.get(name, f"clock tree, {network[name][0]}").replace("clock tree, ", "")
            elif kind == "flop":
                group = "sequential, flops"
            elif kind in ("tap", "fill"):
                group = "taps and fill"
            elif name in hold_class:
                group = f"combinational, hold cells ({hold_class[name]})"
            elif cause.get(name, "").startswith("port buffers"):
                group = "combinational, port buffers"
            else:
                group = "combinational, other"
            entry = groups[group]
            entry[0] += 1
            for index, value in enumerate((internal, switching, leakage, total), 1):
                entry[index] += value * 1e3
        result["power"] = {group: values for group, values in sorted(groups.items())}

        flop_power = {name: table[name][4] * 1e6 for name in flops}
        result["gating"]["power_per_flop_uw"] = {
            "gated": statistics.mean(flop_power[name] for name in gated) if gated else 0.0,
            "free": statistics.mean(flop_power[name] for name in free_running) if free_running else 0.0}
        free_groups = defaultdict(lambda: [0, 0.0])
        for name in free_running:
            entry = free_groups[register_group(name)]
            entry[0] += 1
            entry[1] += flop_power[name] / 1e3
        result["free_registers"] = sorted(([group, count, power] for group, (count, power) in free_groups.items()),
                                          key=lambda row: -row[1])
        hold_power = defaultdict(float)
        for name in hold_cells:
            hold_power[classes[name]] += table[name][4] * 1e3
        result["hold"]["power_mw"] = dict(hold_power)

        if args.figures:
            figures = json.loads(Path(args.figures).read_text())["figures"]

            def group_sum(prefix):
                return sum(values[4] for group, values in groups.items() if group.startswith(prefix))

            pairs = [("clock", group_sum("clock network"), figures["clock_power_mw"]),
                     ("sequential", group_sum("sequential"), figures["sequential_power_mw"]),
                     ("combinational", group_sum("combinational") + group_sum("taps"),
                      figures["combinational_power_mw"])]
            agree = all(abs(mine - theirs) < 0.005 for label, mine, theirs in pairs)
            result["figures"] = {label: [mine, theirs] for label, mine, theirs in pairs}
            result["figures"]["total"] = [sum(values[4] for values in groups.values()), figures["power_mw"]]
            checks.append(("figures", agree, ", ".join(f"{label} {mine:.3f} against {theirs:.3f} mW"
                                                       for label, mine, theirs in pairs)))

    # Stage of first appearance
    if args.stages:
        seen_at = {}
        for path in args.stages:
            names = def_names(path)
            for name in added:
                if name not in seen_at and name in names:
                    seen_at[name] = Path(path).stem
        stage_table = defaultdict(Counter)
        for name in added:
            stage_table[cause.get(name, "unclassified")][seen_at.get(name, "final")] += 1
        result["stages"] = {label: dict(counter) for label, counter in stage_table.items()}
        result["stage_order"] = [Path(path).stem for path in args.stages] + ["final"]

    # Repair lines of the layout logs
    if args.logs:
        pattern = re.compile(r"\[INFO (RSZ-00(27|28|32|38|39|40|43|51|59)|CTS-0018|TAP-000[45]|GPL-0107)\]"
                             r"|^(cts|eco): .*(aclk delayed|delay cells added|ports buffered)")
        lines = []
        for path in sorted(Path(args.logs).glob("*.log")):
            for line in path.read_text(errors="replace").splitlines():
                if pattern.search(line):
                    lines.append(f"{path.stem}: {line.strip()}")
        result["log_lines"] = lines

    result["checks"] = [{"name": name, "passed": passed, "detail": detail} for name, passed, detail in checks]
    return result


# Report

def report(result):
    out = []
    cells = result["cells"]
    out.append(f"block_budget: run {result['run'] or '(unnamed)'}")
    for key, path in result["inputs"].items():
        if path:
            out.append(f"  {key:<10}{path}")
    out.append("")
    out.append(f"Standard cells: synthesis {cells['synth']}, layout {cells['final']} "
               f"(+{cells['final'] - cells['synth']}), macros {cells['macros']}")
    out.append(f"  {'cause':<40}{'cells':>7}{'area um2':>11}  masters")
    for row in result["added"]:
        masters = ", ".join(f"{master.replace('_ASAP7_75t', '')} {count}" for master, count in row["masters"])
        out.append(f"  {row['cause']:<40}{row['cells']:>7}{row['area']:>11.1f}  {masters}")
    total_cells = sum(row["cells"] for row in result["added"])
    total_area = sum(row["area"] for row in result["added"])
    out.append(f"  {'sum of causes':<40}{total_cells:>7}{total_area:>11.1f}")
    out.append(f"  {'residue, not classified':<40}{result['residue']['cells']:>7}")
    for name in result["unclassified"]:
        out.append(f"  unclassified: {name}")
    out.append("")
    out.append("Cells kept under another master")
    out.append(f"  {'change':<40}{'cells':>7}{'area um2':>11}  example")
    for row in result["changed"]:
        out.append(f"  {row['change']:<40}{row['cells']:>7}{row['area']:>+11.1f}  "
                   + ", ".join(example.replace("_ASAP7_75t", "") for example in row["examples"][:1]))
    core = result["core"]
    out.append("")
    out.append(f"Area: standard cells {core['synth_cells']:.1f} um2 after synthesis, {core['cells']:.1f} um2 placed "
               f"(no macros, taps or fill); taps {core['taps']:.1f} um2")
    out.append(f"  spare cells {core['spares']:.1f} um2; standard cells without them {core['cells_without_spares']:.1f} um2")
    out.append(f"  core {core['core']:.1f} um2 = macros {core['macros']:.1f} + halos and cut rows {core['halos']:.1f} "
               f"+ rows {core['rows']:.1f}; rows less taps {core['open_rows']:.1f} um2")
    out.append(f"  utilization: standard cells over the rows less taps {core['utilization']:.1%}; "
               f"cells, taps and macros over the core {core['utilization_over_core']:.1%}")
    hold = result["hold"]
    out.append("")
    out.append(f"Hold cells: {hold['cells']} in {hold['chains']} chains, serving {hold['endpoints']} endpoints; "
               f"{hold['mixed']} cells serve endpoints of more than one class")
    for kind in HOLD_CLASSES:
        power = hold.get("power_mw", {}).get(kind)
        out.append(f"  {kind:<14}{hold['classes'].get(kind, 0):>6} cells{hold['area'][kind]:>9.1f} um2"
                   + (f"{power:>8.3f} mW" if power is not None else "")
                   + f"{hold['endpoint_classes'].get(kind, 0):>7} endpoints")
    out.append("  by master: " + ", ".join(f"{master.replace('_ASAP7_75t', '')} {count}"
                                          for master, count in hold["masters"]))
    gating = result["gating"]
    out.append("")
    share = gating["gated"] / max(gating["flops"], 1)
    out.append(f"Clock gating: {gating['gates']} gates ({gating['nested']} behind another gate), flops per gate "
               + ("min {} median {} max {}".format(*gating["fanout"]) if gating["fanout"] else "none")
               + f"; {gating['gated']} of {gating['flops']} flops gated ({share:.1%})")
    out.append("  flops by clock: " + ", ".join(f"{clock} {count}" 
                                             for clock, count in sorted(gating["by_clock"].items())))
    if "power_per_flop_uw" in gating:
        per_flop = gating["power_per_flop_uw"]
        out.append(f"  power per flop: gated {per_flop['gated']:.2f} uW, free-running {per_flop['free']:.2f} uW")
    if "power" in result:
        out.append("")
        out.append("Power by group (mW)")
        out.append(f"  {'group':<44}{'cells':>7}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}")
        totals = [0, 0.0, 0.0, 0.0, 0.0]
        logic = [0, 0.0, 0.0, 0.0, 0.0]
        for group, values in result["power"].items():
            out.append(f"  {group:<44}{values[0]:>7}" + "".join(f"{value:>10.3f}" for value in values[1:]))
            totals = [a + b for a, b in zip(totals, values)]
            if group != "macros":
                logic = [a + b for a, b in zip(logic, values)]
        out.append(f"  {'logic (all but the macros)':<44}{logic[0]:>7}" + "".join(f"{v:>10.3f}" for v in logic[1:]))
        out.append(f"  {'total of the table':<44}{totals[0]:>7}" + "".join(f"{v:>10.3f}" for v in totals[1:]))
        if "figures" in result:
            mine, theirs = result["figures"]["total"]
            out.append(f"  {'total of the sign-off run':<81}{theirs:>10.3f}  ({theirs - mine:+.3f} on the table)")
        out.append("")
        out.append("Largest groups of free-running flops")
        for group, count, power in result["free_registers"][:12]:
            out.append(f"  {group:<60}{count:>6} flops{power:>8.3f} mW")
    if "stages" in result:
        out.append("")
        order = result["stage_order"]
        out.append("Added cells by the stage whose DEF first holds them")
        out.append(f"  {'cause':<40}" + "".join(f"{stage:>9}" for stage in order))
        for label, counter in sorted(result["stages"].items()):
            out.append(f"  {label:<40}" + "".join(f"{counter.get(stage, 0):>9}" for stage in order))
    if "log_lines" in result:
        out.append("")
        out.append("Repair lines of the layout logs")
        out += [f"  {line}" for line in result["log_lines"]]
    out.append("")
    for check in result["checks"]:
        out.append(f"{'PASS' if check['passed'] else 'FAIL'}  {check['name']}: {check['detail']}")
    return "\n".join(out)


def self_test(folder):
    """Each case folder names its expected failure in an '// expect:' line of its final.v; 'pass' must pass."""
    cases = sorted(path for path in Path(folder).iterdir() if path.is_dir())
    if not cases:
        print(f"FAIL  self-test: no cases in {folder}")
        return 1
    status = 0
    for case in cases:
        expect = re.search(r"^// expect: (\S+)", (case / "final.v").read_text(), re.M) \
            if (case / "final.v").is_file() else None
        if not expect:
            print(f"FAIL  {case.name}: no final.v with an '// expect:' line")
            status = 1
            continue
        command = [sys.executable, __file__, "--synth", str(case / "synth.v"), "--final", str(case / "final.v"),
                   "--def", str(case / "final.def")]
        if (case / "power.tsv").is_file():
            command += ["--power", str(case / "power.tsv")]
        result = subprocess.run(command, capture_output=True, text=True)
        failed = re.findall(r"^FAIL  (\w+)", result.stdout, re.M)
        if expect.group(1) == "pass":
            good = result.returncode == 0
            verdict = "passes" if good else f"fails ({', '.join(failed) or result.stderr.strip()})"
        else:
            good = result.returncode != 0 and expect.group(1) in failed
            verdict = "passes" if not result.returncode else \
                f"fails on {', '.join(failed)}" if failed else f"stops: {result.stderr.strip()[-200:]}"
            lines = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
            print("\n".join(f"      {line}" for line in lines))
        print(f"{'PASS' if good else 'FAIL'}  {case.name} {verdict}, expected {expect.group(1)}")
        status |= 0 if good else 1
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", help="synthesized netlist")
    parser.add_argument("--final", help="routed netlist")
    parser.add_argument("--def", dest="def_path", help="routed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan, whose rows the routed DEF must keep")
    parser.add_argument("--power", help="per-instance power table of the sign-off run")
    parser.add_argument("--figures", help="report.json of that sign-off run, whose power groups must agree")
    parser.add_argument("--logs", help="folder of the layout logs, whose repair lines are quoted")
    parser.add_argument("--stages", nargs="*", default=[], help="DEFs of earlier stages, in flow order")
    parser.add_argument("--run", default="", help="run name for the report")
    parser.add_argument("--json", help="write the whole budget here as JSON")
    parser.add_argument("--self-test", metavar="FOLDER", help="run the cases in FOLDER")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test(args.self_test))
    if not (args.synth and args.final and args.def_path):
        parser.error("--synth, --final and --def are needed")
    if args.figures and not args.power:
        parser.error("--figures needs --power")

    try:
        result = budget(args)
    except (BudgetError, OSError) as error:
        print(f"FAIL  input: {error}")
        sys.exit(1)
    print(report(result))
    if args.json:
        Path(args.json).write_text(json.dumps(result, indent=1, default=str) + "\n")
    sys.exit(0 if all(check["passed"] for check in result["checks"]) else 1)


if __name__ == "__main__":
    main()
