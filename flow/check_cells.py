#!/usr/bin/env python3
"""Hold a netlist to the SLVT share and the starting floorplan to its utilization.

The SLVT share counts standard-cell instances, tap, fill and decap cells left out. Utilization is the area of
every cell and macro of the floorplan DEF, taps left out, over the core spanned by its rows. Its target is 50%
within 2 points, because the core is rounded to whole rows and sites.
"""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SLVT_LIMIT = 0.25
TARGET_UTILIZATION = 0.50
UTILIZATION_TOLERANCE = 0.02
CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_([A-Z]+)\s+\S+\s*\(", re.MULTILINE)
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LEF_FILES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef"]


def slvt_share(netlist):
    """Returns (passed, detail)."""
    if not Path(netlist).is_file():
        return False, f"{netlist} is missing"
    counts = {}
    for base, flavour in CELL.findall(Path(netlist).read_text()):
        if not PHYSICAL_ONLY.match(base):
            counts[flavour] = counts.get(flavour, 0) + 1
    total = sum(counts.values())
    if total == 0:
        return False, f"{netlist} holds no kit cell"
    share = counts.get("SL", 0) / total
    flavours = ", ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items()))
    return share <= SLVT_LIMIT, f"{share:.1%} of {total} cells are SLVT ({flavours}), limit {SLVT_LIMIT:.0%}"


def lef_masters(paths):
    """Master -> (width, height, class) in um."""
    masters = {}
    for path in paths:
        name = size = kind = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name, size, kind = words[1], None, None
            elif name and words[0] == "CLASS" and kind is None:
                kind = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                if size:
                    masters[name] = (size[0], size[1], kind or "")
                name = None
    return masters


def utilization(def_path):
    """Returns (passed, detail)."""
    if not Path(def_path).is_file():
        return False, f"{def_path} is missing"
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    dbu = int(units.group(1)) if units else 1000
    rows = [(match.group(1), *(int(value) for value in match.groups()[1:])) for match in
            re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not rows or not body:
        return False, f"{def_path} has no rows or no components"
    components = re.findall(r"^\s*-\s+\S+\s+(\S+)", body.group(1), re.M)

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    lefs = [platform / name for name in LEF_FILES]
    lefs += [platform / f"{master}.lef" for master in sorted(set(components)) if "_ASAP7_" not in master]
    missing = [str(path) for path in lefs if not path.is_file()]
    if missing:
        return False, f"LEF missing for {', '.join(missing)}"
    masters = lef_masters(lefs)
    unknown = sorted(set(components) - set(masters))
    if unknown:
        return False, f"no LEF size for {', '.join(unknown[:5])}"

    # core spanned by the rows
    if any(row[0] not in masters for row in rows):
        return False, "a row's site has no LEF size"
    left = min(row[1] for row in rows)
    bottom = min(row[2] for row in rows)
    right = max(row[1] + row[3] * row[5] for row in rows)
    top = max(row[2] + (row[4] - 1) * row[6] + round(masters[row[0]][1] * dbu) for row in rows)
    core = (right - left) * (top - bottom) / dbu / dbu

    cells = macros = 0.0
    taps = 0
    for master in components:
        width, height, kind = masters[master]
        if "WELLTAP" in kind or "ENDCAP" in kind:
            taps += 1
        elif kind.startswith("BLOCK"):
            macros += width * height
        else:
            cells += width * height
    value = (cells + macros) / core
    passed = abs(value - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE
    return passed, (f"{value:.1%} of a {core:,.0f} um2 core (cells {cells:,.0f} um2, macros {macros:,.0f} um2, "
                    f"{taps} taps left out), target {TARGET_UTILIZATION:.0%} +/- {UTILIZATION_TOLERANCE * 100:.0f} points")


def self_test(folder):
    """Every case in folder is a bad input and must fail."""
    cases = sorted(path for path in Path(folder).glob("*") if path.suffix in (".v", ".def"))
    if not cases:
        print(f"FAIL  self-test: no cases in {folder}")
        return 1
    status = 0
    for case in cases:
        passed, detail = slvt_share(case) if case.suffix == ".v" else utilization(case)
        print(f"{'FAIL' if passed else 'PASS'}  {case.name} {'passes' if passed else 'fails'}: {detail}")
        status |= 1 if passed else 0
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", default=str(ROOT / "build/layout/final.v"))
    parser.add_argument("--def", dest="def_path", default=str(ROOT / "build/layout/floorplan.def"),
                        help="DEF of the starting floorplan")
    parser.add_argument("--self-test", metavar="FOLDER", help="run the bad cases in FOLDER, each of which must fail")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test(args.self_test))

    results = [("slvt_share", *slvt_share(args.netlist)), ("utilization", *utilization(args.def_path))]
    print(f"check_cells: netlist {args.netlist}, floorplan {args.def_path}")
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    print("check_cells: not checked here: utilization after placement, and the share of SLVT by area")
    sys.exit(0 if all(passed for _, passed, _ in results) else 1)


if __name__ == "__main__":
    main()
