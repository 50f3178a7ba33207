#!/usr/bin/env python3
"""Hold the hand-off views of tsu to the block's ports, pin sides and corners.

Clock-to-output is read from each output's clock arcs at a clock transition of 20 ps and the 5 fF load that
the block's SDC puts on its outputs. The worst of it must fall from one corner to the next faster one.
"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ["ss", "tt", "ff"]
CLOCK_TRANSITION_PS = 20.0
OUTPUT_LOAD_FF = 5.0
UNIT_PORT = re.compile(r"^u(\d+)_")
INTERFACE_PREFIXES = ["sub_", "axi_", "scan_"]
NORTH_UNITS = range(0, 8)
SOUTH_UNITS = range(8, 16)
SETUP_TYPES = {"setup_rising", "setup_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling"}
OUTPUT_TYPES = {"rising_edge", "falling_edge"}
TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def parse_liberty(text):
    """The library group, with simple and complex attributes and nested groups."""
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    position = 0
    root = Group("file", [])
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        follower = tokens[position + 1]
        if follower == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[name] = unquote(" ".join(tokens[position + 2:end]))
            position = end + 1
        elif follower == "(":
            close = tokens.index(")", position)
            args = [unquote(arg) for arg in tokens[position + 2:close] if arg != ","]
            if tokens[close + 1] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(name, args)
                position = close + 2 if tokens[close + 1] == ";" else close + 1
        else:
            raise ValueError(f"unexpected '{follower}' after '{name}'")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError("no single library group")
    return libraries[0]


def numbers(args):
    return [float(value) for arg in args for value in arg.replace(",", " ").split()]


def scale(library, attribute, default_unit, units):
    """Factor from the library's unit to the unit that this check uses."""
    text = library.attributes.get(attribute, default_unit)
    if isinstance(text, list):
        text = "".join(text)
    match = re.match(r"\s*(\d*\.?\d*)\s*,?\s*([a-zA-Z]+)", text)
    return float(match.group(1) or 1) * units[match.group(2).lower()]


def interpolate(axis, values, point):
    """Linear along one axis, extended past its ends."""
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low) if high != low else 0.0
    return values[index] + share * (values[index + 1] - values[index])


def table_value(table, templates, point):
    """A delay table at point, a dict from variable name to value in the table's own units."""
    values = numbers(table.attributes.get("values", []))
    template = templates.get(table.args[0] if table.args else "scalar")
    variables = []
    axes = []
    for number in (1, 2):
        if template and f"variable_{number}" in template.attributes:
            variables.append(template.attributes[f"variable_{number}"])
            index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
            axes.append(numbers(index))
    if not axes:
        return values[0]
    if len(axes) == 1:
        return interpolate(axes[0], values, point[variables[0]])
    rows = [values[row * len(axes[1]):(row + 1) * len(axes[1])] for row in range(len(axes[0]))]
    across = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], across, point[variables[0]])


def liberty_view(path):
    """Pins with direction, clock flag, check types by clock, and the worst clock-to-output in ps."""
    library = parse_liberty(Path(path).read_text())
    time_scale = scale(library, "time_unit", "1ns", {"ps": 1.0, "ns": 1000.0})
    load_scale = scale(library, "capacitive_load_unit", "1,pf", {"ff": 1.0, "pf": 1000.0})
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    point = {"input_net_transition": CLOCK_TRANSITION_PS / time_scale,
             "total_output_net_capacitance": OUTPUT_LOAD_FF / load_scale}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells, where the view must hold one")
    pins = {}
    checks = {}
    worst = (0.0, "")
    for group in cells[0].groups:
        members = [group] if group.kind == "pin" else group.find("pin") if group.kind == "bus" else []
        for pin in members:
            name = pin.args[0]
            if group.kind == "bus" and "[" not in name:
                name = f"{group.args[0]}[{name}]"
            direction = pin.attributes.get("direction", group.attributes.get("direction", ""))
            pins[name] = {"direction": direction, "clock": pin.attributes.get("clock") == "true"}
            for timing in pin.find("timing"):
                kind = timing.attributes.get("timing_type", "combinational")
                clock = timing.attributes.get("related_pin", "")
                if kind in SETUP_TYPES | HOLD_TYPES:
                    side = "setup" if kind in SETUP_TYPES else "hold"
                    checks.setdefault(clock, {"setup": 0, "hold": 0})[side] += 1
                elif kind in OUTPUT_TYPES:
                    for table in timing.find("cell_rise") + timing.find("cell_fall"):
                        delay = table_value(table, templates, point) * time_scale
                        if delay > worst[0]:
                            worst = (delay, f"{clock} to {name}")
    return pins, checks, worst


def lef_view(path):
    """Outline size and signal pins with direction and the centre of their first shape."""
    size = None
    pins = {}
    obstructions = set()
    pin = use = direction = None
    in_obstruction = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, use, direction, centre = words[1], "SIGNAL", None, None
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "DIRECTION":
            direction = words[1]
        elif pin and words[0] == "RECT" and centre is None:
            left, bottom, right, top = (float(value) for value in words[1:5])
            centre = ((left + right) / 2, (bottom + top) / 2)
        elif pin and words[0] == "END" and words[1:2] == [pin]:
            if use not in ("POWER", "GROUND"):
                pins[pin] = {"direction": direction, "centre": centre}
            pin = None
        elif words[0] == "OBS":
            in_obstruction = True
        elif in_obstruction and words[0] == "LAYER":
            obstructions.add(words[1])
        elif in_obstruction and words[0] == "END":
            in_obstruction = False
    if size is None:
        raise ValueError("no SIZE")
    return size, pins, obstructions


def netlist_ports(path, top):
    """Bit-blasted ports of the top module with their directions."""
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise ValueError(f"no module {top}")
    end = text.find("endmodule", start.end())
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", re.M)
    for kind, high, low, name in declaration.findall(text, start.end(), end):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = kind.upper()
        else:
            ports[name] = kind.upper()
    return ports


def expected_side(name):
    unit = UNIT_PORT.match(name)
    if not unit:
        return "west"
    return "north" if int(unit.group(1)) in NORTH_UNITS else "south" if int(unit.group(1)) in SOUTH_UNITS else None


def side_of(centre, size):
    x, y = centre
    width, height = size
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def port_groups(names):
    groups = {}
    for name in names:
        unit = UNIT_PORT.match(name)
        prefix = next((prefix for prefix in INTERFACE_PREFIXES if name.startswith(prefix)), "clocks and resets")
        key = f"u{unit.group(1)}_" if unit else prefix
        groups[key] = groups.get(key, 0) + 1
    units = [key for key in groups if UNIT_PORT.match(key)]
    sizes = sorted({groups[key] for key in units})
    others = ", ".join(f"{key} {count}" for key, count in sorted(groups.items()) if key not in units)
    return f"{len(units)} unit groups of {'/'.join(map(str, sizes))} pins, {others}"


class Report:
    def __init__(self):
        self.results = []

    def add(self, name, passed, detail):
        self.results.append((name, passed))
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")

    def failed(self):
        return [name for name, passed in self.results if not passed]


def compare_ports(reference, other):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    faults = []
    for label, names in (("missing", missing), ("extra", extra), ("direction differs", turned)):
        if names:
            faults.append(f"{len(names)} {label} ({', '.join(names[:4])}{', ...' if len(names) > 4 else ''})")
    return faults


def run(views, top, netlist, corners):
    report = Report()

    try:
        size, lef_pins, obstructions = lef_view(Path(views) / f"{top}.lef")
    except (OSError, ValueError, IndexError) as error:
        report.add("lef", False, f"{top}.lef cannot be read: {error}")
        return report
    sides = {}
    wrong = []
    for name, pin in lef_pins.items():
        side = side_of(pin["centre"], size) if pin["centre"] else None
        sides[side] = sides.get(side, 0) + 1
        if side != expected_side(name):
            wrong.append(f"{name} on {side}")
    report.add("lef_pins", bool(lef_pins) and not wrong,
               f"{len(lef_pins)} pins on {size[0]:.1f} x {size[1]:.1f} um: "
               + ", ".join(f"{side} {sides.get(side, 0)}" for side in ("north", "south", "west", "east"))
               + (f"; off their side: {', '.join(sorted(wrong)[:4])}" if wrong else "")
               + f"; obstructions on {len(obstructions)} layers")
    print(f"      ports: {port_groups(lef_pins)}")
    directions = {name: pin["direction"] for name, pin in lef_pins.items()}

    if netlist:
        try:
            faults = compare_ports(netlist_ports(netlist, top), directions)
            report.add("netlist_ports", not faults, "; ".join(faults) if faults
                       else f"the netlist's {len(directions)} ports match the abstract's")
        except (OSError, ValueError) as error:
            report.add("netlist_ports", False, f"{netlist} cannot be read: {error}")

    worst = {}
    for corner in corners:
        path = Path(views) / f"{top}_{corner}.lib"
        try:
            pins, checks, worst[corner] = liberty_view(path)
        except (OSError, ValueError, IndexError) as error:
            report.add(f"liberty/{corner}", False, f"{path.name} cannot be read: {error}")
            continue
        faults = compare_ports(directions, {name: pin["direction"].upper() for name, pin in pins.items()})
        report.add(f"liberty_ports/{corner}", not faults, "; ".join(faults) if faults
                   else f"all {len(directions)} ports of the abstract, with their directions")
        clocks = sorted(name for name, pin in pins.items() if pin["clock"])
        bare = [clock for clock in clocks if not all(checks.get(clock, {}).get(side) for side in ("setup", "hold"))]
        report.add(f"clock_arcs/{corner}", bool(clocks) and not bare,
                   ", ".join(f"{clock} setup {checks.get(clock, {}).get('setup', 0)} hold "
                             f"{checks.get(clock, {}).get('hold', 0)}" for clock in clocks) or "no clock pin")

    ordered = [corner for corner in corners if corner in worst]
    figures = ", ".join(f"{corner} {worst[corner][0]:.1f} ps ({worst[corner][1]})" for corner in ordered)
    falling = len(ordered) == len(corners) > 1 and all(
        worst[slow][0] > worst[fast][0] > 0 for slow, fast in zip(ordered, ordered[1:]))
    report.add("corner_order", falling, f"worst clock-to-output {figures}")
    return report


def self_test(folder):
    """Each case must fail on exactly the items named in its '# expect:' line, among others."""
    cases = sorted(path for path in Path(folder).iterdir() if path.is_dir())
    if not cases:
        print(f"FAIL  self-test: no cases in {folder}")
        return 1
    failures = 0
    for case in cases:
        lefs = sorted(case.glob("*.lef"))
        expect = re.search(r"^# expect: (.+)$", lefs[0].read_text(), re.M) if lefs else None
        if not expect:
            print(f"FAIL  {case.name}: no LEF with an '# expect:' line")
            failures += 1
            continue
        top = lefs[0].stem
        corners = [corner for corner in CORNERS if (case / f"{top}_{corner}.lib").is_file()]
        print(f"--- {case.name}")
        failed = run(case, top, None, corners).failed()
        expected = [name.strip() for name in expect.group(1).split(",")]
        absent = [name for name in expected if name not in failed]
        print(f"{'PASS' if not absent else 'FAIL'}  {case.name}: {'fails' if not absent else 'does not fail'} on "
              f"{', '.join(absent or expected)}")
        failures += 1 if absent else 0
    print(f"{len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", default="build/layout", help="folder with TOP.lef and TOP_CORNER.lib")
    parser.add_argument("--top", default="tsu")
    parser.add_argument("--netlist", help="routed netlist, whose ports must match the abstract's")
    parser.add_argument("--corners", nargs="+", default=CORNERS, help="from the slowest to the fastest")
    parser.add_argument("--self-test", metavar="FOLDER", help="run the bad cases in FOLDER, each of which must fail")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test(args.self_test))
    report = run(args.views, args.top, args.netlist, args.corners)
    failed = report.failed()
    print(f"{len(report.results) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
