#!/usr/bin/env python3
"""Hold the placed DEF and the layout settings to the floorplan and scan targets of tsu.

Tolerances: starting utilization 50% within 2 points, because the core is rounded to whole rows
and sites, outline 6:1 within 2%, and eject queues flush with their edge within one M4 pitch
(48 nm), which place_macro may take to put their pins on track. Every item that cannot be judged
fails.
"""

import argparse
import os
import re
import sys

TARGET_UTILIZATION = 0.50
UTILIZATION_TOLERANCE = 0.02
TARGET_ASPECT = 6.0
ASPECT_TOLERANCE = 0.02
FLUSH_TOLERANCE_UM = 0.048
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
POWER_ONLY_LAYERS = ["M8", "M9"]
UPRIGHT_ORIENTATIONS = {"N", "S", "FN", "FS"}
WEST_PORTS = re.compile(r"^(clk|aclk|rst_n|aresetn|scan_en|scan_in|scan_out|sub_\w+|axi_\w+)$")
UNIT_PORTS = re.compile(r"^u(\d+)_(task_valid|task_data|task_ready|cpl_valid|cpl_data|cpl_ready)$")
UNITS = 16
MACROS = 24
DEFAULTS = {"FLOW_HOME": "/opt/orfs/flow"}


def read_settings(path):
    """Values of the plain 'set NAME VALUE' lines, with $::env(NAME) resolved."""
    settings = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            value = re.sub(r"\$::env\((\w+)\)",
                           lambda env: os.environ.get(env.group(1), DEFAULTS.get(env.group(1), "")), value)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    """Master name -> (width, height, class) from the LEF files; sites under the key SITE name."""
    masters = {}
    for path in paths:
        name = size = kind = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2:
                    name, size, kind = "SITE " + words[1], None, "SITE"
                elif words[0] == "MACRO":
                    name, size, kind = words[1], None, None
                elif name and words[0] == "CLASS" and kind is None:
                    kind = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name.split()[-1]:
                    if size:
                        masters[name] = (size[0], size[1], kind or "")
                    name = None
    return masters


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else None


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path, masters):
    with open(path) as source:
        text = source.read()
    design = {"path": path}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    design["dbu"] = int(units.group(1)) if units else 1000
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    design["die"] = tuple(int(value) for value in die.groups()) if die else None

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site = masters.get("SITE " + match.group(1))
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
        height = round(site[1] * design["dbu"]) if site else 0
        rows.append((x, y, x + count_x * step_x, y + (count_y - 1) * step_y + height))
    design["rows"] = rows

    components = []
    body = section(text, "COMPONENTS")
    for statement in statements(body) if body is not None else []:
        words = statement.split()
        component = {"name": unescape(words[1]), "master": words[2], "place": None, "halo": None}
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if placed:
            component["place"] = (int(placed.group(2)), int(placed.group(3)), placed.group(4))
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement)
        if halo:
            component["halo"] = tuple(int(value) for value in halo.groups())
        components.append(component)
    design["components"] = components if body is not None else None

    pins = []
    body = section(text, "PINS")
    for statement in statements(body) if body is not None else []:
        name = unescape(statement.split()[1])
        use = re.search(r"\+ USE (\w+)", statement)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        shapes = re.findall(r"\+ LAYER (\w+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        box = None
        if placed and shapes:
            x, y = int(placed.group(2)), int(placed.group(3))
            corners = [(int(shape[1]), int(shape[2]), int(shape[3]), int(shape[4])) for shape in shapes]
            box = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                   x + max(c[2] for c in corners), y + max(c[3] for c in corners))
            if placed.group(4) != "N":
                reach = max(max(abs(v) for v in c) for c in corners)
                box = (x - reach, y - reach, x + reach, y + reach)
        pins.append({"name": name, "use": use.group(1) if use else "SIGNAL",
                     "layers": [shape[0] for shape in shapes],
                     "place": (int(placed.group(2)), int(placed.group(3))) if placed else None, "box": box})
    design["pins"] = pins if body is not None else None

    design["net_layers"] = set()
    body = section(text, "NETS")
    if body is not None:
        design["net_layers"] = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW) (\w+)", body))
    special = {}
    body = section(text, "SPECIALNETS")
    for statement in statements(body) if body is not None else []:
        name = unescape(statement.split()[1])
        use = re.search(r"\+ USE (\w+)", statement)
        special[name] = (use.group(1) if use else "", set(re.findall(r"(?:ROUTED|FIXED|COVER|SHIELD|NEW) (\w+)", statement)))
    design["special_nets"] = special
    return design


class Report:
    def __init__(self):
        self.results = []

    def item(self, name, passed, detail):
        self.results.append((name, passed, detail))
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")

    def failed(self):
        return [name for name, passed, _ in self.results if not passed]


def layer_range(text):
    low, _, high = text.partition("-")
    if low not in SIGNAL_LAYERS + POWER_ONLY_LAYERS or high not in SIGNAL_LAYERS + POWER_ONLY_LAYERS:
        return None
    return [f"M{index}" for index in range(int(low[1:]), int(high[1:]) + 1)]


def core_box(design):
    rows = design["rows"]
    if not rows:
        return None
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))


def macro_box(component, masters, dbu):
    x, y, orientation = component["place"]
    width, height, _ = masters[component["master"]]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def check_utilization(report, start, masters, settings):
    name = "utilization"
    try:
        configured = float(settings["core_utilization"])
    except (KeyError, ValueError):
        return report.item(name, False, "core_utilization is not set")
    if abs(configured - TARGET_UTILIZATION) > 1e-9:
        return report.item(name, False, f"the settings ask for {configured}, the target is {TARGET_UTILIZATION}")
    if start is None or not start["components"] or core_box(start) is None:
        return report.item(name, False, "no starting floorplan DEF with rows and components")
    unknown = sorted({component["master"] for component in start["components"]} - set(masters))
    if unknown:
        return report.item(name, False, f"no LEF size for {', '.join(unknown[:5])}")
    dbu = start["dbu"]
    core = core_box(start)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    used = sum(masters[c["master"]][0] * masters[c["master"]][1] for c in start["components"]
               if "WELLTAP" not in masters[c["master"]][2] and "ENDCAP" not in masters[c["master"]][2])
    value = used / core_area
    report.item(name, abs(value - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                f"{value:.3f} of the core at the start, target {TARGET_UTILIZATION} +/- {UTILIZATION_TOLERANCE}")


def check_aspect(report, design, settings):
    name = "aspect"
    if design["die"] is None:
        return report.item(name, False, "no DIEAREA")
    configured = float(settings.get("die_aspect", "0"))
    x0, y0, x1, y1 = design["die"]
    value = (x1 - x0) / (y1 - y0)
    passed = abs(value / TARGET_ASPECT - 1) <= ASPECT_TOLERANCE and configured == TARGET_ASPECT
    report.item(name, passed, f"die {value:.2f}:1 (settings {configured}), target {TARGET_ASPECT}:1 +/- 2%")


def check_macros(report, design, masters, settings):
    components = design["components"] or []
    macros = [c for c in components if c["master"] in masters and masters[c["master"]][2].startswith("BLOCK")]
    dbu = design["dbu"]
    if len(macros) != MACROS or any(c["place"] is None for c in macros):
        report.item("macro count", False, f"{len(macros)} placed macros, expected {MACROS}")
    else:
        report.item("macro count", True, f"{len(macros)} macros placed")

    turned = [f"{c['name']} ({c['place'][2]})" for c in macros if c["place"] and c["place"][2] not in UPRIGHT_ORIENTATIONS]
    report.item("macro orientation", bool(macros) and not turned,
                "all upright or mirrored" if macros and not turned else f"turned: {', '.join(turned) or 'no macros'}")

    die = design["die"]
    outside = []
    for c in macros:
        if c["place"] is None or die is None:
            outside.append(c["name"])
            continue
        box = macro_box(c, masters, dbu)
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            outside.append(c["name"])
    report.item("macros inside die", bool(macros) and not outside,
                "all inside" if macros and not outside else f"outside or unplaced: {', '.join(outside[:5]) or 'no macros'}")

    try:
        halo = round(float(settings["macro_halo"]) * dbu)
    except (KeyError, ValueError):
        halo = 0
    short = [c["name"] for c in macros if not c["halo"] or min(c["halo"]) < halo]
    intruders = []
    rows_inside = 0
    if halo > 0 and not short:
        boxes = []
        for c in macros:
            left, bottom, right, top = c["halo"]
            x0, y0, x1, y1 = macro_box(c, masters, dbu)
            boxes.append((x0 - left, y0 - bottom, x1 + right, y1 + top))
        for c in components:
            if c["place"] is None or c["master"] not in masters or masters[c["master"]][2].startswith("BLOCK"):
                continue
            width, height, _ = masters[c["master"]]
            x, y, _ = c["place"]
            cell = (x, y, x + round(width * dbu), y + round(height * dbu))
            if any(cell[0] < b[2] and cell[2] > b[0] and cell[1] < b[3] and cell[3] > b[1] for b in boxes):
                intruders.append(c["name"])
        for row in design["rows"]:
            if any(row[0] < b[2] and row[2] > b[0] and row[1] < b[3] and row[3] > b[1] for b in boxes):
                rows_inside += 1
    passed = halo > 0 and bool(macros) and not short and not intruders and rows_inside == 0
    if passed:
        detail = f"{halo / dbu:.2f} um on every macro, no cell or row inside"
    elif halo <= 0:
        detail = "macro_halo is not set"
    elif short:
        detail = f"halo under {halo / dbu:.2f} um: {', '.join(short[:5])}"
    else:
        detail = f"{len(intruders)} cells ({', '.join(intruders[:3])}) and {rows_inside} rows inside halos"
    report.item("keep-outs", passed, detail)

    core = core_box(design)
    misplaced = []
    for c in macros:
        unit = re.search(r"u_station_(\d+)\W+u_eject_queue\W", c["name"])
        if not unit or c["place"] is None:
            continue
        box = macro_box(c, masters, dbu)
        if core is None:
            misplaced.append(c["name"])
        elif int(unit.group(1)) < 8 and abs(box[3] - core[3]) > FLUSH_TOLERANCE_UM * dbu:
            misplaced.append(c["name"])
        elif int(unit.group(1)) >= 8 and abs(box[1] - core[1]) > FLUSH_TOLERANCE_UM * dbu:
            misplaced.append(c["name"])
    queues = sum(1 for c in macros if re.search(r"u_eject_queue\W", c["name"]))
    report.item("eject queues flush", queues == UNITS and not misplaced,
                f"{queues} queues, not flush with their edge: {', '.join(misplaced[:5]) or 'none'}")


def check_pins(report, design):
    pins = design["pins"]
    die = design["die"]
    if not pins or die is None:
        return report.item("pin sides", False, "no pins or no DIEAREA")
    x0, y0, x1, y1 = die
    width = x1 - x0
    core = core_box(design)
    left, right = (core[0], core[2]) if core else (x0, x1)
    column_width = (right - left) / 8
    wrong = []
    east = []
    spans = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            wrong.append(f"{pin['name']} unplaced")
            continue
        x, y = pin["place"]
        box = pin["box"] or (x, y, x, y)
        edge = ("north" if box[3] >= y1 else "south" if box[1] <= y0 else "west" if box[0] <= x0
                else "east" if box[2] >= x1 else "inside")
        if edge == "east":
            east.append(pin["name"])
            continue
        base = re.sub(r"\[\d+\]$", "", pin["name"])
        unit = UNIT_PORTS.match(base)
        if unit:
            number = int(unit.group(1))
            column = number % 8
            expected = "north" if number < 8 else "south"
            if edge != expected or not left + column * column_width <= x <= left + (column + 1) * column_width:
                wrong.append(f"{pin['name']} on {edge} at x {x / design['dbu']:.2f}")
            low, high = spans.get(number, (x, x))
            spans[number] = (min(low, x), max(high, x))
        elif WEST_PORTS.match(base):
            if edge != "west":
                wrong.append(f"{pin['name']} on {edge}")
        else:
            wrong.append(f"{pin['name']} has no side")
    missing = [unit for unit in range(UNITS) if unit not in spans]
    report.item("pin sides", not wrong and not east and not missing,
                "units 0..7 north, 8..15 south, west ports west, none east" if not wrong and not east and not missing
                else "; ".join((wrong + [f"{name} on east" for name in east] + [f"unit {u} has no pins" for u in missing])[:6]))
    disorder = [f"u{unit} and u{unit + 1}" for row in (range(0, 7), range(8, 15)) for unit in row
                if unit in spans and unit + 1 in spans and spans[unit][1] >= spans[unit + 1][0]]
    report.item("pin order", not disorder and not missing,
                "each row in unit order west to east" if not disorder and not missing
                else f"out of order: {', '.join(disorder[:5]) or 'units missing'}")


def check_layers(report, design, settings):
    problems = []
    signal = layer_range(settings.get("signal_layers", ""))
    if signal is None or not set(signal) <= set(SIGNAL_LAYERS):
        problems.append(f"signal_layers {settings.get('signal_layers', 'unset')}")
    for key in ("clock_layers",):
        layers = layer_range(settings.get(key, ""))
        if layers is None or not set(layers) <= set(SIGNAL_LAYERS):
            problems.append(f"{key} {settings.get(key, 'unset')}")
    for key in ("long_edge_pin_layers", "west_edge_pin_layers"):
        layers = settings.get(key, "").split()
        if not layers or not set(layers) <= set(SIGNAL_LAYERS):
            problems.append(f"{key} {settings.get(key, 'unset')}")
    if design["pins"] is None:
        problems.append("no PINS")
    for pin in design["pins"] or []:
        if pin["use"] not in ("POWER", "GROUND") and (not pin["layers"] or not set(pin["layers"]) <= set(SIGNAL_LAYERS)):
            problems.append(f"pin {pin['name']} on {','.join(pin['layers']) or 'no layer'}")
    wired = design["net_layers"] - set(SIGNAL_LAYERS)
    if wired:
        problems.append(f"signal wires on {', '.join(sorted(wired))}")
    mesh = set()
    for name, (use, layers) in design["special_nets"].items():
        if use not in ("POWER", "GROUND") and layers & set(POWER_ONLY_LAYERS):
            problems.append(f"special net {name} on {', '.join(sorted(layers & set(POWER_ONLY_LAYERS)))}")
        if use in ("POWER", "GROUND"):
            mesh |= layers & set(POWER_ONLY_LAYERS)
    if mesh != set(POWER_ONLY_LAYERS):
        problems.append(f"power mesh on {', '.join(sorted(mesh)) or 'no layer'} of M8 and M9")
    report.item("routing layers", not problems,
                "signals on M1..M7, M8 and M9 carry power only" if not problems else "; ".join(problems[:6]))


def check_scan(report, design, settings):
    components = design["components"]
    if not components:
        return report.item("scan flops", False, "no components")
    left = [c["name"] for c in components if c["master"].startswith("DFFHQN")]
    scan = sum(1 for c in components if c["master"].startswith("SDFH"))
    swap = settings.get("scan_swap", "").split()
    swap_ok = len(swap) % 2 == 0 and all(old.startswith("DFFHQN") and new.startswith("SDFH")
                                         for old, new in zip(swap[::2], swap[1::2]))
    report.item("scan flops", not left and scan > 0 and swap_ok,
                f"{scan} SDFH, {len(left)} DFFHQN left{'' if swap_ok else ', scan_swap setting is wrong'}"
                + (f" ({', '.join(left[:3])})" if left else ""))


def run(def_path, start_path, settings_path):
    report = Report()
    settings = read_settings(settings_path)
    platform = settings.get("platform_dir", "")
    lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    lefs += [f"{platform}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in settings.get("vt_flavors", "").split()]
    lefs += [f"{platform}/lef/{master}.lef" for master in settings.get("macro_masters", "").split()]
    missing = [path for path in lefs if not os.path.isfile(path)]
    if missing or not lefs:
        report.item("inputs", False, f"LEF files missing: {', '.join(missing) or 'none listed'}")
        return report
    masters = read_lef_sizes(lefs)
    for path in [def_path] + ([start_path] if start_path else []):
        if not os.path.isfile(path):
            report.item("inputs", False, f"{path} is missing")
            return report
    design = read_def(def_path, masters)
    start = read_def(start_path, masters) if start_path else None

    check_utilization(report, start, masters, settings)
    check_aspect(report, design, settings)
    check_macros(report, design, masters, settings)
    check_pins(report, design)
    check_layers(report, design, settings)
    check_scan(report, design, settings)
    return report


def self_test(folder, settings_path):
    """Each case must fail on exactly the items named in its '# expect:' line, among others."""
    cases = sorted(name for name in os.listdir(folder) if name.endswith(".def"))
    if not cases:
        print(f"FAIL  self-test: no cases in {folder}")
        return 1
    status = 0
    failures = 0
    for case in cases:
        path = os.path.join(folder, case)
        with open(path) as source:
            expect = re.search(r"^# expect: (.+)$", source.read(), re.M)
        if not expect:
            print(f"FAIL  {case}: no '# expect:' line")
            status = 1
            failures += 1
            continue
        expected = [name.strip() for name in expect.group(1).split(",")]
        print(f"--- {case}")
        failed = run(path, None, settings_path).failed()
        absent = [name for name in expected if name not in failed]
        print(f"{'PASS' if not absent else 'FAIL'}  {case}: {'fails' if not absent else 'does not fail'} on "
              f"{', '.join(absent or expected)}")
        status |= 1 if absent else 0
        failures += 1 if absent else 0
    print(f"{len(cases) - failures} passed, {failures} failed")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", help="placed DEF")
    parser.add_argument("--start-def", help="DEF of the starting floorplan, for its utilization")
    parser.add_argument("--settings", default="flow/layout.cfg")
    parser.add_argument("--self-test", metavar="FOLDER", help="run the bad cases in FOLDER, each of which must fail")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test(args.self_test, args.settings))
    if not args.def_path:
        parser.error("--def is required")
    report = run(args.def_path, args.start_def, args.settings)
    failed = report.failed()
    print(f"{len(report.results) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
