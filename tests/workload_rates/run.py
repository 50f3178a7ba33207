#!/usr/bin/env python3
"""Injection and decrement rates of the workload run with every consumer untargeted, over several seeds and masks."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MASKS = (0x0011, 0x0000)
SEEDS = range(1, 11)
FIGURE = re.compile(r"^FIGURE (injections|decrements)_per_cycle ([0-9.]+)$")


def fail(message):
    print(f"workload_rates: FAIL, {message}")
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


def run_once(command, run_list, out, mask, seed):
    plusargs = ["+test=workload", "+untargeted", f"+steer_mask={mask:04x}", f"+seed={seed}"]
    log = out / f"mask_{mask:04x}_seed_{seed}.log"
    with open(log, "w") as handle:
        status = subprocess.run(command + ["-f", str(run_list)] + plusargs, cwd=out, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    rates = {}
    passed = False
    for line in log.read_text(errors="replace").splitlines():
        match = FIGURE.match(line.strip())
        if match:
            rates[match.group(1)] = float(match.group(2))
        if line.strip() == "BENCH PASS":
            passed = True
    if status != 0 or not passed or len(rates) != 2:
        return None, f"mask 0x{mask:04x} seed {seed}: exit {status}, see {log}"
    return rates, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", help="build folder (default build/workload_rates)")
    args = parser.parse_args()

    command = shlex.split(os.environ.get("SIMULATE", ""))
    if not command:
        fail("SIMULATE names no simulator command, so nothing was run")
    out = Path(args.out or ROOT / "build/workload_rates").resolve()
    out.mkdir(parents=True, exist_ok=True)
    run_list = out / "run.f"
    run_list.write_text("\n".join(str(path) for path in sources()) + "\n")

    # one run for each mask and seed
    print("workload with every consumer untargeted, rates over a window of 400 cycles")
    print(f"{'STEER_MASK':>10} {'seed':>4} {'injections':>10} {'decrements':>10}")
    results = {}
    failed = []
    for mask in MASKS:
        for seed in SEEDS:
            rates, error = run_once(command, run_list, out, mask, seed)
            if error:
                failed.append(error)
                print(f"    0x{mask:04x} {seed:>4} {'failed':>10}")
                continue
            results.setdefault(mask, []).append(rates)
            print(f"    0x{mask:04x} {seed:>4} {rates['injections']:>10.3f} {rates['decrements']:>10.3f}")

    # spread over the seeds
    print()
    print(f"{'STEER_MASK':>10} {'runs':>4} {'injections':>13} {'decrements':>13}")
    for mask in MASKS:
        rows = results.get(mask, [])
        if not rows:
            print(f"    0x{mask:04x} {0:>4}")
            continue
        spans = []
        for kind in ("injections", "decrements"):
            values = [row[kind] for row in rows]
            spans.append(f"{min(values):.3f}-{max(values):.3f}")
        print(f"    0x{mask:04x} {len(rows):>4} {spans[0]:>13} {spans[1]:>13}")
    if failed:
        fail("; ".join(failed))
    print(f"workload_rates: {len(MASKS) * len(SEEDS)} runs passed")


if __name__ == "__main__":
    main()
