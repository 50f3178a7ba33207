#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a stitched netlist and checks it against the chain list."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE.parent / "reset_sim"))
import cell_models  # noqa: E402

CHAINS = 16
MARGIN = 128
SCAN_FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\S+)\s*\(", re.MULTILINE)


def fail(message):
    print(f"scan_shift: FAIL, {message}")
    sys.exit(1)


def read_chains(path):
    """Returns {chain: (clock, [instance, ...])} from the layout's chain list."""
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            fail(f"{path}:{number}: expected 'chain clock position instance', got {line!r}")
        chain, clock, position, instance = int(fields[0]), fields[1], int(fields[2]), fields[3]
        entry = chains.setdefault(chain, (clock, []))
        if entry[0] != clock:
            fail(f"{path}:{number}: chain {chain} changes clock from {entry[0]} to {clock}")
        if position != len(entry[1]):
            fail(f"{path}:{number}: chain {chain} position {position} follows {len(entry[1]) - 1}")
        entry[1].append(instance.replace("\\", ""))
    return chains


def netlist_flops(path):
    """Scan flops of the netlist. A spare flop (spare_*) whose scan input is still on its cluster's tie is on no
    chain by design; one that a fix has taken is a scan flop like any other."""
    text = Path(path).read_text()
    names = set()
    for match in SCAN_FLOP.finditer(text):
        name = match.group(2).lstrip("\\")
        pins = text[match.end():text.index(";", match.end())]
        scan_in = re.search(r"\.SI\(([^)]*)\)", pins)
        if name.startswith("spare_") and scan_in and re.fullmatch(r"\s*spare_\d+_(low|high)\s*", scan_in.group(1)):
            continue
        names.add(name)
    return names


def compare(shifted_in, shifted_out, length, inverted):
    """Positions s at which the output is not the input of s - length, inverted if asked."""
    flip = {"0": "1", "1": "0"}
    wrong = []
    for sample in range(length, len(shifted_out)):
        want = shifted_in[sample - length]
        if inverted:
            want = flip.get(want, "x")
        if shifted_out[sample] != want:
            wrong.append(sample)
    return wrong


def measure(shifted_in, shifted_out):
    """The length and polarity that explain the output, or None."""
    for length in range(1, len(shifted_out) - MARGIN // 2):
        for inverted in (False, True):
            if not compare(shifted_in, shifted_out, length, inverted):
                return length, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=str(ROOT / "build/layout/final.v"))
    parser.add_argument("--chains", default=str(ROOT / "build/layout/scan_chains.txt"))
    parser.add_argument("--out", default=str(ROOT / "build/scan_shift"))
    args = parser.parse_args()

    command = os.environ.get("SIMULATE", "").strip()
    if not command:
        fail("SIMULATE names no simulator command, so nothing was run")
    for path in (args.netlist, args.chains):
        if not Path(path).is_file():
            fail(f"{path} not found")
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # chain list against the netlist
    chains = read_chains(args.chains)
    problems = []
    if sorted(chains) != list(range(CHAINS)):
        problems.append(f"the list holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    listed = defaultdict(list)
    for chain, (_, flops) in chains.items():
        for flop in flops:
            listed[flop].append(chain)
    in_netlist = netlist_flops(args.netlist)
    twice = [name for name, where in listed.items() if len(where) > 1]
    absent = sorted(set(listed) - in_netlist)
    unlisted = sorted(in_netlist - set(listed))
    if twice:
        problems.append(f"{len(twice)} flops listed on more than one chain, first {twice[0]}")
    if absent:
        problems.append(f"{len(absent)} listed flops are not scan flops of the netlist, first {absent[0]}")
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops of the netlist are on no chain, first {unlisted[0]}")
    print(f"scan_shift: {len(in_netlist)} scan flops in {args.netlist}, {len(listed)} on {len(chains)} chains "
          f"in {args.chains}")

    # simulation
    longest = max(len(flops) for _, flops in chains.values())
    cycles = longest + MARGIN
    try:
        models = cell_models.write_models(args.netlist, out / "cells")
    except (OSError, ValueError) as error:
        fail(str(error))
    sources = [f"+define+SCAN_CYCLES={cycles}"]
    sources += [str(ROOT / "sim/macros" / name) for name in ("fakeregfile_64x64.sv", "fakeram_256x64.sv")]
    sources += [str(path) for path in models] + [str(Path(args.netlist).resolve()), str(HERE / "scan_tb.sv")]
    run_list = out / "run.f"
    run_list.write_text("\n".join(sources) + "\n")
    full = shlex.split(command) + ["-f", str(run_list)]
    log = out / "sim.log"
    print(f"scan_shift: {shlex.join(full)} > {log}")
    with open(log, "w") as handle:
        status = subprocess.run(full, cwd=out, stdout=handle, stderr=subprocess.STDOUT).returncode
    shifted = {}
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"\s*scan_shift: chain (\d+) (in|out) ([01x]+)$", line)
        if match:
            shifted[(int(match.group(1)), match.group(2))] = match.group(3)
    if status != 0:
        problems.append(f"simulator exit {status}, see {log}")

    # every chain
    print(f"scan_shift: {cycles} shift cycles at scan_en = 1")
    print(f"{'chain':>5}  {'clock':<5}  {'listed':>6}  {'measured':>8}  {'polarity':<13}  result")
    for chain in range(CHAINS):
        clock, flops = chains.get(chain, ("-", []))
        length = len(flops)
        shifted_in, shifted_out = shifted.get((chain, "in")), shifted.get((chain, "out"))
        if shifted_in is None or shifted_out is None or len(shifted_out) != cycles:
            problems.append(f"chain {chain}: no complete output from the simulation")
            print(f"{chain:>5}  {clock:<5}  {length:>6}  {'-':>8}  {'-':<13}  not simulated")
            continue
        inverted = length % 2 == 1
        wrong = compare(shifted_in, shifted_out, length, inverted) if length else ["empty"]
        if not wrong:
            polarity = "inverting" if inverted else "true"
            print(f"{chain:>5}  {clock:<5}  {length:>6}  {length:>8}  {polarity:<13}  pass")
            continue
        found = measure(shifted_in, shifted_out)
        if found:
            seen = f"{found[0]}", "inverting" if found[1] else "true"
            problems.append(f"chain {chain}: {length} flops listed, the pattern comes out after {found[0]} "
                            f"({seen[1]})")
        else:
            seen = "none", "-"
            unknown = shifted_out.count("x")
            problems.append(f"chain {chain}: the pattern never comes out ({unknown} of {cycles} samples unknown)")
        print(f"{chain:>5}  {clock:<5}  {length:>6}  {seen[0]:>8}  {seen[1]:<13}  FAIL")

    print("scan_shift: not checked here: the order of flops within a chain, capture cycles, and timing of the shift paths")
    if problems:
        for problem in problems:
            print(f"scan_shift: {problem}")
        fail(f"{len(problems)} problems")
    print(f"scan_shift: PASS, {CHAINS} chains, {len(listed)} flops")


if __name__ == "__main__":
    main()
