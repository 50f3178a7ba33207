#!/usr/bin/env python3
"""Four-state reset simulation of the RTL, or of a netlist with the kit's cell models."""

import argparse
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE))
import cell_models  # noqa: E402

# reset sequences from power-up: name, plusargs, log
SEQUENCES = [
    ("both resets released together", [], "sim.log"),
    ("core released first", ["+core_first"], "sim_core_first.log"),
]


def fail(message):
    print(f"reset_sim: FAIL, {message}")
    sys.exit(1)


def list_entries(file_list):
    entries = []
    for line in file_list.read_text().split():
        entries.append(str((file_list.parent / line).resolve()))
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="gate-level netlist of tsu; the RTL is simulated without it")
    parser.add_argument("--rtl-dir", help="folder holding a copy of the RTL files that design.json lists")
    parser.add_argument("--out", help="build folder (default build/reset_sim/rtl or build/reset_sim/netlist)")
    args = parser.parse_args()

    command = os.environ.get("SIMULATE", "").strip()
    if not command:
        fail("SIMULATE names no simulator command, so nothing was run")

    kind = "netlist" if args.netlist else "rtl"
    out = Path(args.out or ROOT / "build/reset_sim" / kind).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # sources
    sources = list_entries(HERE / "files.f")
    if args.netlist:
        netlist = Path(args.netlist).resolve()
        if not netlist.is_file():
            fail(f"netlist {args.netlist} not found")
        try:
            models = cell_models.write_models(netlist, out / "cells")
        except (OSError, ValueError) as error:
            fail(str(error))
        sources += [str(path) for path in models] + [str(netlist)]
        design = str(netlist)
    else:
        rtl = json.loads((ROOT / "design.json").read_text())["files"]
        if args.rtl_dir:
            rtl = [str(Path(args.rtl_dir).resolve() / Path(name).name) for name in rtl]
        else:
            rtl = [str(ROOT / name) for name in rtl]
        missing = [name for name in rtl if not Path(name).is_file()]
        if missing:
            fail(f"RTL files missing: {' '.join(missing)}")
        sources += [str(HERE / "icg_model.sv")] + rtl
        design = f"RTL ({len(rtl)} files{' from ' + args.rtl_dir if args.rtl_dir else ''})"

    run_list = out / "run.f"
    run_list.write_text("\n".join(sources) + "\n")

    # simulation, once with both resets released together and once with the core released first
    failed = []
    for name, plusargs, log_name in SEQUENCES:
        full = shlex.split(command) + ["-f", str(run_list)] + plusargs
        log = out / log_name
        print(f"reset_sim: simulating {design}, {name}")
        print(f"reset_sim: {shlex.join(full)} > {log}")
        with open(log, "w") as handle:
            status = subprocess.run(full, cwd=out, stdout=handle, stderr=subprocess.STDOUT).returncode

        lines = log.read_text(errors="replace").splitlines()
        for line in lines:
            if "reset_sim:" in line:
                print(line.strip())
        passed = any(line.strip() == "reset_sim: PASS" for line in lines)
        if status != 0 or not passed:
            if not passed and not any("reset_sim:" in line for line in lines):
                print("\n".join(lines[-20:]))
            failed.append(f"{name}: simulator exit {status}, see {log}")

    # verdict
    not_run = "the netlist (none given)" if kind == "rtl" else "the RTL"
    print(f"reset_sim: not run here: {not_run}")
    if failed:
        fail("; ".join(failed))
    print(f"reset_sim: PASS on {design}, {len(SEQUENCES)} reset sequences")


if __name__ == "__main__":
    main()
