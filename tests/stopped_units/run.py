#!/usr/bin/env python3
"""Random cases of stopped unmasked units in a masked arc (mask_stop_random), over many seeds at two depths."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DEPTHS = (24, 8)
# 3,200 runs take about ten minutes with four side by side on four cores
SEEDS = range(1, 1601)
JOBS = 4
CASE = re.compile(r"^mask_stop_random: depth=(\d+) arc=([01]) units=([0-9,]+) other=(open|masked) "
                  r"threshold=(\d+) queues=([0-9,]+) untargeted=(\d+)$")
FAILURE = re.compile(r"^BENCH FAIL test=mask_stop_random( cycle \d+)?: (.*)$")
HOLDS = re.compile(r"^mask_stop_random: unit \d+ holds (\d+) tasks at the snapshot while stopped$")
DELIVERED = re.compile(r"^mask_stop_random: (\d+) of (\d+) targeted tasks for the masked units delivered in (\d+) cycles$")

# kinds of failure, by the testbench's messages
KINDS = (
    ("queue 64", re.compile(r"queue reached 64")),
    ("targeted held", re.compile(r"targeted tasks for the masked units")),
    ("flits circled", re.compile(r"flits circled|RETARGETS reads")),
    ("timeout", re.compile(r"watchdog expired|not delivered within|missing task|has not accepted|stopped with")),
)
OTHER = "other"


def fail(message):
    print(f"stopped_units: FAIL, {message}")
    sys.exit(1)


def sources():
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / "sim/macros/fakeregfile_64x64.sv", ROOT / "sim/macros/fakeram_256x64.sv",
             ROOT / "tests/reset_sim/icg_model.sv"]
    files += [ROOT / name for name in design["files"]]
    files += [ROOT / name for name in design["bench"]["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail(f"sources missing: {' '.join(missing)}")
    return files


# The bench instantiates the block at its default depth, as sign-off wants it, so these runs take a copy of the
# testbench whose instance passes the testbench's READY_DEPTH on.
INSTANCE = "  tsu dut (\n"
DEPTH_INSTANCE = "  tsu #(.READY_DEPTH (READY_DEPTH)) dut (\n"


def depth_bench(files, out):
    bench = ROOT / "tb/tsu_tb.sv"
    text = bench.read_text()
    if text.count(INSTANCE) != 1:
        fail(f"{bench} has {text.count(INSTANCE)} instance lines '{INSTANCE.strip()}', expected one")
    copy = out / "tsu_tb.sv"
    copy.write_text(text.replace(INSTANCE, DEPTH_INSTANCE))
    return [copy if path == bench else path for path in files]


def seed_list(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds += range(int(first), int(last or first) + 1)
    return seeds


def judge(log, status, depth):
    """Returns (case, figures, kinds, error): the drawn case, the highest stopped queue at the snapshot and the
    targeted tasks' wait, the kinds of failure seen, and why the run can't be judged."""
    case = None
    figures = {}
    kinds = []
    passed = False
    for line in log.read_text(errors="replace").splitlines():
        line = line.strip()
        match = CASE.match(line)
        if match:
            case = match.groups()
        match = HOLDS.match(line)
        if match:
            figures["queue"] = max(figures.get("queue", 0), int(match.group(1)))
        match = DELIVERED.match(line)
        if match and match.group(1) == match.group(2):
            figures["wait"] = int(match.group(3))
        match = FAILURE.match(line)
        if match:
            message = match.group(2)
            if re.match(r"\d+ failures$|stopped after", message):
                continue
            kind = next((name for name, pattern in KINDS if pattern.search(message)), OTHER)
            if kind not in kinds:
                kinds.append(kind)
        if line == "BENCH PASS":
            passed = True
    if case is None:
        return None, figures, kinds, "no case line"
    if int(case[0]) != depth:
        return case, figures, kinds, f"ran at READY_DEPTH {case[0]}"
    if kinds:
        return case, figures, kinds, None
    if status != 0:
        return case, figures, kinds, f"exit {status} without a BENCH FAIL line"
    if not passed:
        return case, figures, kinds, "no BENCH PASS line"
    if "queue" not in figures or "wait" not in figures:
        return case, figures, kinds, "no line for the stopped queues or the targeted tasks"
    return case, figures, kinds, None


def run_once(command, parameter, run_list, out, depth, seed, plusargs):
    log = out / f"depth_{depth}_seed_{seed}.log"
    arguments = command + parameter + [f"READY_DEPTH={depth}", "-f", str(run_list)]
    arguments += ["+test=mask_stop_random", f"+seed={seed}", "+period_ns=1.176"] + plusargs
    with open(log, "w") as handle:
        status = subprocess.run(arguments, cwd=out, stdout=handle, stderr=subprocess.STDOUT).returncode
    case, figures, kinds, error = judge(log, status, depth)
    if not kinds and not error:
        log.unlink()
    return depth, seed, status, case, figures, kinds, error


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", help="build folder (default build/stopped_units)")
    parser.add_argument("--seeds", help="seeds as 1-50,70 (default 1 to 1600)")
    parser.add_argument("--jobs", type=int, default=JOBS, help=f"runs side by side (default {JOBS})")
    parser.add_argument("--plusarg", action="append", default=[], help="a further plusarg for every run")
    args = parser.parse_args()

    command = shlex.split(os.environ.get("SIMULATE", ""))
    if not command:
        fail("SIMULATE names no simulator command, so nothing was run")
    parameter = shlex.split(os.environ.get("SIMULATE_PARAMETER", ""))
    if not parameter:
        fail("SIMULATE_PARAMETER names no option for a top parameter, so the depth can't be set")
    seeds = seed_list(args.seeds) if args.seeds else list(SEEDS)
    out = Path(args.out or ROOT / "build/stopped_units").resolve()
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("depth_*.log"):
        old.unlink()
    run_list = out / "run.f"
    run_list.write_text("\n".join(str(path) for path in depth_bench(sources(), out)) + "\n")

    # every seed at each depth
    start = time.monotonic()
    print(f"mask_stop_random: {len(seeds)} seeds at READY_DEPTH {' and '.join(map(str, DEPTHS))}, "
          f"{args.jobs} runs side by side")
    jobs = [(depth, seed) for depth in DEPTHS for seed in seeds]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_once(command, parameter, run_list, out, *job, args.plusarg), jobs))
    elapsed = time.monotonic() - start

    # one line for each run that failed or can't be judged
    errors = []
    table = {}
    with open(out / "runs.tsv", "w") as handle:
        handle.write("depth\tseed\texit\tarc\tunits\tother\tthreshold\tqueues\tuntargeted\t"
                     "highest queue\ttargeted wait\tresult\n")
        for depth, seed, status, case, figures, kinds, error in results:
            result = f"error: {error}" if error else ", ".join(kinds) if kinds else "pass"
            fields = case[1:] if case else ("",) * 6
            fields += (str(figures.get("queue", "")), str(figures.get("wait", "")))
            handle.write("\t".join([str(depth), str(seed), str(status), *fields, result]) + "\n")
            if error:
                errors.append(f"depth {depth} seed {seed}: {error} (exit {status}), see "
                              f"{out / f'depth_{depth}_seed_{seed}.log'}")
                continue
            if kinds:
                print(f"  depth {depth:>2} seed {seed:>4}: arc {case[1]}, units {case[2]}, other arc {case[3]}, "
                      f"THRESHOLD {case[4]}, queues {case[5]}, {case[6]} untargeted: {result}")
            row = table.setdefault((depth, len(case[2].split(",")), case[3]), {"runs": 0, "failed": 0, "queue": 0,
                                                                               "wait": 0})
            row["runs"] += 1
            row["queue"] = max(row["queue"], figures.get("queue", 0))
            row["wait"] = max(row["wait"], figures.get("wait", 0))
            if kinds:
                row["failed"] += 1
                for kind in kinds:
                    row[kind] = row.get(kind, 0) + 1

    # runs by depth, number of stopped units and the other arc
    names = [name for name, _ in KINDS] + [OTHER]
    print()
    print("highest: the fullest stopped queue at the snapshot; wait: the longest delivery of the 14 targeted tasks")
    print(f"{'depth':>5} {'units':>5} {'other arc':>9} {'runs':>5} {'highest':>7} {'wait':>4} {'failed':>6} " +
          " ".join(f"{name:>13}" for name in names))
    for key in sorted(table, key=lambda key: (-key[0], key[1], key[2])):
        row = table[key]
        print(f"{key[0]:>5} {key[1]:>5} {key[2]:>9} {row['runs']:>5} {row['queue']:>7} {row['wait']:>4} "
              f"{row['failed']:>6} " + " ".join(f"{row.get(name, 0):>13}" for name in names))
    failed = sum(row["failed"] for row in table.values())
    print(f"{len(results)} runs in {elapsed:.0f} s, {failed} failed, {len(errors)} not judged")
    for error in errors:
        print(f"  {error}")
    if errors or failed:
        fail(f"{failed} runs failed and {len(errors)} could not be judged, see {out / 'runs.tsv'}")
    print(f"stopped_units: {len(results)} runs passed")


if __name__ == "__main__":
    main()
