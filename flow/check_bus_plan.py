#!/usr/bin/env python3
"""Hold the routed block to the segment budgets of the bus plan.

Each segment of the plan's Segments table is found by the names of its launch and capture registers. The
timer reports the worst paths between them. A segment's delay is the wire and repeater part of its worst
path, as the plan budgets it: the delay into every input pin on the path, and the delay through every buffer,
inverter and delay cell. The other cells are the logic at the ends. The timer's delays carry the 5% late
derate, which the plan takes off the cycle before it sets the budget, so the check is that much stricter.
The length is the routed length of the nets on that path, or a spanning-tree estimate over the cell
positions when the DEF is only placed.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLAN = ROOT / "doc/bus_plan.rst"
PATHS_PER_SEGMENT = 20
ROUTED_COLUMN = 5
BUDGET_COLUMN = 3

# An output keeps the period less the unit ports' outside delay and the setup uncertainty
# (specification, section Timing budgets at the ports): 1,176 - 470 - 35 ps.
UNIT_OUTPUT_INSIDE_PS = 671.0

UNIT_GROUPS = {
    "U0 U7 U8 U15": [0, 7, 8, 15],
    "U1 U6 U9 U14": [1, 6, 9, 14],
    "U2 U5 U10 U13": [2, 5, 10, 13],
    "U3 U4 U11 U12": [3, 4, 11, 12],
}
ROW_HOPS = [(0, 1), (1, 2), (2, 3), (4, 5), (5, 6), (6, 7), (15, 14), (14, 13), (13, 12), (11, 10), (10, 9), (9, 8)]
BANKS = "u_bank0.* u_bank1.*"
INJECTORS = "u_injector_0.* u_injector_1.*"
READY_QUEUES = "u_bank0.*ready_queue* u_bank1.*ready_queue*"


def stations(units, suffix="*"):
    return " ".join(f"u_station_{unit}.{suffix}" for unit in units)


def rules(segment):
    """(from cells, to cells or ports) pairs for a plan segment, or None if the name is not known."""
    group = next((units for key, units in UNIT_GROUPS.items() if segment.endswith(key)), None)
    ports = " ".join(f"u_cpl_port_{unit}.*" for unit in group) if group else ""
    if segment.startswith("completion,") and group:
        return [(ports, BANKS)]
    if segment.startswith("credit,") and group:
        return [(BANKS, ports)]
    if segment.startswith("sampler,") and group:
        return [(stations(group, "occupancy*"), "u_sampler.*")]
    if segment.startswith("eject pulse,") and group:
        return [(stations(group, "eject*"), INJECTORS)]
    if segment == "submission":
        return [("u_submit.*", BANKS), (BANKS, "u_submit.*")]
    if segment == "ready":
        return [(READY_QUEUES, INJECTORS), (INJECTORS, READY_QUEUES)]
    if segment == "record read":
        return [("u_bank0.u_record_store_* u_bank1.u_record_store_*", f"{READY_QUEUES} {INJECTORS}")]
    if segment.startswith("ring turn"):
        return [(stations([7], "slot*"), stations([15])), (stations([8], "slot*"), stations([0]))]
    if segment == "ring hop along a row":
        return [(stations([first], "slot*"), stations([second])) for first, second in ROW_HOPS]
    if segment.startswith("ring hop across the bank region"):
        return [(stations([3], "slot*"), "u_injector_0.*"), ("u_injector_0.*", stations([4])),
                (stations([12], "slot*"), "u_injector_1.*"), ("u_injector_1.*", stations([11]))]
    if segment.startswith("task port of a moved station"):
        return [(stations([unit]), f"port:u{unit}_task_*") for unit in (2, 5, 10, 13)]
    if segment == "control":
        return [("u_axi.inject_enable* u_axi.threshold*", f"{INJECTORS} u_sampler.*")]
    if segment == "register read":
        return [("u_counters.* u_sampler.snapshot*", "u_axi.*")]
    return None


# Plan
def read_plan(path):
    """Rows of the Segments table as (cells, line number of each cell)."""
    lines = Path(path).read_text().splitlines()
    try:
        start = lines.index("Segments")
    except ValueError:
        raise SystemExit(f"check_bus_plan: FAIL, {path} has no Segments section")
    rows = []
    for number in range(start, len(lines)):
        line = lines[number]
        if number > start + 2 and re.match(r"^[=~-]{3,}$", line):
            break
        row = re.match(r"^   \* - (.*)$", line)
        cell = re.match(r"^     -(?: (.*))?$", line)
        if row:
            rows.append(([row.group(1).strip()], [number]))
        elif cell and rows:
            rows[-1][0].append((cell.group(1) or "").strip())
            rows[-1][1].append(number)
    if not rows or rows[0][0][0] != "segment" or len(rows[0][0]) <= ROUTED_COLUMN:
        raise SystemExit(f"check_bus_plan: FAIL, the Segments table of {path} has no Routed column")
    return lines, rows[1:]


def update_plan(path, lines, rows, figures):
    for cells, numbers in rows:
        if cells[0] in figures:
            lines[numbers[ROUTED_COLUMN]] = f"     - {figures[cells[0]]:.0f}"
    Path(path).write_text("\n".join(lines) + "\n")


# Timing
def timing_script(segments, database, spef, report):
    """Tcl for the timer: one block of worst paths for each rule of each segment."""
    script = ["source flow/layout.cfg"]
    if database.endswith(".def"):
        script += ["read_lef $platform_dir/lef/asap7_tech_1x_201209.lef",
                   "foreach flavor $vt_flavors { read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }",
                   "foreach master $macro_masters { read_lef $platform_dir/lef/$master.lef }",
                   f"read_def {database}"]
    else:
        script.append(f"read_db {database}")
    script.append("source flow/libraries.tcl")
    if spef:
        script += ["set ::clock_tree_built 1", "read_sdc $sdc_file", "set_propagated_clock [all_clocks]",
                   f"read_spef {spef}"]
    else:
        script.append("read_sdc $sdc_file")
        script += ["source $platform_dir/setRC.tcl", "estimate_parasitics -placement"]
    # Scan inputs are left out as endpoints, because each chain links neighbouring flops of any two units.
    script += [f"set report {{{report}}}", "close [open $report w]", "proc note {text} {",
               "  set handle [open $::report a]", "  puts $handle $text", "  close $handle", "}",
               "proc capture_pins {cells} {", "  set pins {}",
               "  foreach pin [get_pins -of_objects $cells -filter \"direction == input\"] {",
               "    if {![regexp {/(SI|SE)$} [get_full_name $pin]] && ![get_property $pin is_clock]} {",
               "      lappend pins $pin", "    }", "  }", "  return $pins", "}"]
    for segment, pairs in segments:
        for source, target in pairs:
            to = (f"[get_ports {{{target[5:]}}}]" if target.startswith("port:")
                  else f"[capture_pins [get_cells {{{target}}}]]")
            script += [
                f"set from [get_cells {{{source}}}]",
                f"set to {to}",
                f"note {{bus_plan segment: {segment}}}",
                "if {[llength $from] && [llength $to]} {",
                f"  report_checks -path_delay max -from $from -to $to -group_path_count {PATHS_PER_SEGMENT} "
                "-endpoint_path_count 1 -fields {input_pins nets} -format full -digits 1 -no_line_splits >> $report",
                "} else {",
                "  note {no cell matches}",
                "}",
            ]
    return "\n".join(script) + "\n"


REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_")
PIN_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)\s+\((\S+)\)")
NET_LINE = re.compile(r"^\s+(\S+) \(net\)\s*$")
CLOCK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock network delay")
ARRIVAL_LINE = re.compile(r"^\s+(-?\d+\.\d+)\s+data arrival time")


def read_paths(report):
    """{segment: [path, ...]}, each path a dict of start, end, insertion, launch, delay and nets."""
    segments = {}
    current = path = None
    for line in Path(report).read_text().splitlines():
        if line.startswith("bus_plan segment: "):
            current = line[len("bus_plan segment: "):]
            segments.setdefault(current, [])
            path = None
            continue
        if current is None:
            continue
        if line.startswith("Startpoint: "):
            path = {"start": line.split()[1], "end": "", "insertion": 0.0, "pins": [], "nets": [], "done": False,
                    "wire": 0.0, "repeaters": 0.0, "after_net": False}
            segments[current].append(path)
        elif path is None or path["done"]:
            continue
        elif line.startswith("Endpoint: "):
            path["end"] = line.split()[1]
        elif CLOCK_LINE.match(line):
            path["insertion"] = float(CLOCK_LINE.match(line).group(1))
        elif PIN_LINE.match(line):
            match = PIN_LINE.match(line)
            increment, master = float(match.group(1)), match.group(4)
            path["pins"].append((float(match.group(2)), match.group(3), master))
            if path["after_net"]:
                path["wire"] += increment
            elif len(path["pins"]) > 2 and REPEATER.match(master):
                path["repeaters"] += increment
            path["after_net"] = False
        elif NET_LINE.match(line):
            path["nets"].append(NET_LINE.match(line).group(1).replace("\\", ""))
            path["after_net"] = True
        elif ARRIVAL_LINE.match(line):
            path["arrival"] = float(ARRIVAL_LINE.match(line).group(1))
            path["done"] = True
    for paths in segments.values():
        for path in paths:
            # The first pin is the launch clock pin and the second its output.
            if len(path["pins"]) >= 2 and "arrival" in path:
                path["launch"] = path["pins"][1][0] - path["pins"][0][0]
                path["delay"] = path["arrival"] - path["pins"][1][0]
                path["bus"] = path["wire"] + path["repeaters"]
    return segments


# Lengths
def statement_text(lines, index):
    parts = []
    while index < len(lines):
        parts.append(lines[index])
        if lines[index].rstrip().endswith(";"):
            break
        index += 1
    return " ".join(parts), index


def read_def_nets(path, wanted):
    """Returns (routed, {net: length in um}) for the wanted nets."""
    lines = Path(path).read_text().splitlines()
    dbu = 1000
    positions = {}
    lengths = {}
    section = None
    index = 0
    routed = False
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            dbu = int(words[3])
        elif words and words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section and line.lstrip().startswith("- "):
            text, index = statement_text(lines, index)
            name = text.split()[1].replace("\\", "")
            if section in ("COMPONENTS", "PINS"):
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
                if placed:
                    key = name if section == "COMPONENTS" else "PIN " + name
                    positions[key] = (int(placed.group(1)), int(placed.group(2)))
            elif name in wanted:
                wires = re.split(r"\+ ROUTED|\bNEW\b", text)[1:]
                if wires:
                    routed = True
                    lengths[name] = wire_length(wires) / dbu
                else:
                    points = [positions.get(instance.replace("\\", "") if instance != "PIN" else "PIN " + pin)
                              for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])]
                    lengths[name] = spanning_tree([point for point in points if point]) / dbu
        index += 1
    return routed, lengths


def wire_length(wires):
    total = 0
    for wire in wires:
        previous = None
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", wire):
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return total


def spanning_tree(points):
    if len(points) < 2:
        return 0
    distance = {index: abs(points[index][0] - points[0][0]) + abs(points[index][1] - points[0][1])
                for index in range(1, len(points))}
    total = 0
    while distance:
        nearest = min(distance, key=distance.get)
        total += distance.pop(nearest)
        for index in distance:
            step = abs(points[index][0] - points[nearest][0]) + abs(points[index][1] - points[nearest][1])
            distance[index] = min(distance[index], step)
    return total


# Self test
def self_test(folder):
    """Each plan in folder has a timing report and a DEF beside it, and must fail."""
    cases = sorted(Path(folder).glob("*.rst"))
    if not cases:
        print(f"FAIL  self-test: no cases in {folder}")
        return 1
    status = 0
    for case in cases:
        command = [sys.executable, __file__, "--plan", str(case), "--def", str(case.with_suffix(".def")),
                   "--timing-report", str(case.with_suffix(".rpt"))]
        result = subprocess.run(command, capture_output=True, text=True)
        print(result.stdout.rstrip())
        print(f"{'PASS' if result.returncode else 'FAIL'}  {case.name} "
              f"{'fails' if result.returncode else 'passes'}")
        status |= 0 if result.returncode else 1
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--plan", default=str(PLAN))
    parser.add_argument("--database", default="build/layout/final.odb", help="database or DEF for the timer")
    parser.add_argument("--spef", default="build/layout/final.spef", help="parasitics; estimated from placement if absent")
    parser.add_argument("--def", dest="def_path", default="build/layout/final.def", help="DEF for the lengths")
    parser.add_argument("--timing-report", help="use this report of the segments' paths instead of running the timer")
    parser.add_argument("--out", default="build/bus_plan")
    parser.add_argument("--update", action="store_true", help="write the delays into the plan's Routed column")
    parser.add_argument("--self-test", metavar="FOLDER", help="run the bad cases in FOLDER, each of which must fail")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test(args.self_test))

    lines, rows = read_plan(args.plan)
    problems = []
    segments = []
    for cells, _ in rows:
        pairs = rules(cells[0])
        if pairs is None:
            problems.append(f"{cells[0]}: no rule finds its nets")
        else:
            segments.append((cells[0], pairs))

    # Timing report
    if args.timing_report:
        report = Path(args.timing_report)
        print(f"bus_plan: paths from {report}")
    else:
        command = os.environ.get("TIMING_COMMAND", "").strip()
        if not command:
            sys.exit("check_bus_plan: FAIL, TIMING_COMMAND names no timer and no --timing-report was given")
        if not Path(args.database).is_file():
            sys.exit(f"check_bus_plan: FAIL, {args.database} is missing")
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        report = out / "segments.rpt"
        spef = args.spef if Path(args.spef).is_file() else ""
        (out / "segments.tcl").write_text(timing_script(segments, args.database, spef, report))
        full = shlex.split(command) + [str(out / "segments.tcl")]
        print(f"bus_plan: {shlex.join(full)} > {out / 'timing.log'}")
        print(f"bus_plan: parasitics from {spef}, clocks propagated" if spef else
              "bus_plan: parasitics estimated from placement, clocks ideal, so the task port budget takes no insertion")
        with open(out / "timing.log", "w") as log:
            status = subprocess.run(full, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0 or not report.is_file():
            sys.exit(f"check_bus_plan: FAIL, the timer stopped with exit {status}, see {out / 'timing.log'}")
    if not report.is_file():
        sys.exit(f"check_bus_plan: FAIL, {report} is missing")
    paths = read_paths(report)

    # Worst path of each segment
    worst = {}
    for segment, _ in segments:
        found = [path for path in paths.get(segment, []) if "delay" in path]
        if found:
            worst[segment] = max(found, key=lambda path: path["bus"])
        else:
            problems.append(f"{segment}: no path matches")

    # Lengths
    if not Path(args.def_path).is_file():
        sys.exit(f"check_bus_plan: FAIL, {args.def_path} is missing")
    wanted = {net for path in worst.values() for net in path["nets"]}
    routed, lengths = read_def_nets(args.def_path, wanted)
    kind = "routed" if routed else "spanning-tree estimate over cell positions, the DEF is not routed"
    print(f"bus_plan: lengths from {args.def_path} ({kind})")

    # Table
    figures = {}
    print(f"{'segment':<44} {'length um':>9} {'budget ps':>9} {'wire ps':>7} {'repeaters ps':>12} {'path ps':>7}  "
          f"result  worst path")
    for cells, _ in rows:
        segment = cells[0]
        label = segment if len(segment) <= 44 else segment[:41] + "..."
        path = worst.get(segment)
        if path is None:
            print(f"{label:<44} {'-':>9} {cells[BUDGET_COLUMN]:>9} {'-':>7} {'-':>12} {'-':>7}  FAIL    no path")
            continue
        length = sum(lengths.get(net, 0.0) for net in path["nets"])
        missing = [net for net in path["nets"] if net not in lengths]
        if re.match(r"^[\d,]+$", cells[BUDGET_COLUMN]):
            budget = float(cells[BUDGET_COLUMN].replace(",", ""))
        else:
            budget = UNIT_OUTPUT_INSIDE_PS - path["insertion"] - path["launch"]
        passed = path["bus"] <= budget and not missing
        figures[segment] = path["bus"]
        print(f"{label:<44} {length:>9.1f} {budget:>9.0f} {path['wire']:>7.1f} {path['repeaters']:>12.1f} "
              f"{path['delay']:>7.1f}  {'pass' if passed else 'FAIL'}    {path['start']} -> {path['end']}")
        if missing:
            problems.append(f"{segment}: {len(missing)} nets of its path are not in the DEF, first {missing[0]}")
        if path["bus"] > budget:
            problems.append(f"{segment}: {path['bus']:.1f} ps of wire and repeaters against a budget of {budget:.0f} ps")

    print("bus_plan: not checked here: layers and repeater positions of each route, hold, and paths other than the "
          f"{PATHS_PER_SEGMENT} worst of each segment")
    if args.update:
        update_plan(args.plan, lines, rows, figures)
        print(f"bus_plan: Routed column of {args.plan} updated")
    if problems:
        for problem in problems:
            print(f"bus_plan: {problem}")
        sys.exit(f"check_bus_plan: FAIL, {len(problems)} problems")
    print(f"bus_plan: PASS, {len(worst)} segments within budget")


if __name__ == "__main__":
    main()
