#!/usr/bin/env python3
"""Runs of the top-level testbench for the interface rules, judged against the expected-failure list."""

import argparse
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH_FILES = [
    ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_R.sv",
    ROOT / "tb" / "macros" / "fakeregfile_64x64.v",
    ROOT / "tb" / "macros" / "fakeram_256x128.v",
    ROOT / "tb" / "macros" / "fakeram7_256x32.v",
    ROOT / "tb" / "kemenche_tb_pkg.sv",
    ROOT / "tb" / "kemenche_gdm_tb.sv",
]
EXPECTED = ROOT / "tests" / "cases" / "interface_runs.expected"

# Each run and its own plusargs. The sweeps run past the bench's default watchdog of 400 us.
RUNS = {
    "apply_mask_boundary": ["+watchdog_ns=1500000"],
    "gmp_period_boundary": ["+watchdog_ns=1500000"],
    "resize_writes": [],
    "ring_cut": [],
    "ring_core_resets": [],
    "ring_reset_edge": [],
    "ring_reset_near_edge": [],
}


def read_expected(path):
    """Expected failures as {run: reason}; a malformed line or an unknown run is an error."""
    expected = {}
    errors = []
    if not path.is_file():
        return expected, [f"{path}: missing"]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        run, tab, reason = line.partition("\t")
        if not tab or not reason.strip():
            errors.append(f"{path.name} line {number}: not RUN<TAB>reason")
        elif run not in RUNS:
            errors.append(f"{path.name} line {number}: unknown run {run}")
        elif run in expected:
            errors.append(f"{path.name} line {number}: {run} listed twice")
        else:
            expected[run] = reason.strip()
    return expected, errors


def run_one(args, run, sources):
    """Run one bench run and return (verdict, failure lines, problem), verdict PASS, FAIL or None."""
    log = Path(args.work) / f"{run}.log"
    command = shlex.split(args.simulator) + [str(source) for source in sources] + [f"+test={run}"] + RUNS[run]
    if args.period_ns:
        command.append(f"+period_ns={args.period_ns}")
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return None, [], f"timed out after {args.timeout} s (log {log})"
        except OSError as error:
            return None, [], f"cannot start the simulator: {error}"
    lines = log.read_text(errors="replace").splitlines()
    failures = [line.strip() for line in lines if line.startswith("BENCH FAIL")]
    passed = any(line.strip() == "BENCH PASS" for line in lines)
    if status != 0:
        return None, failures, f"simulator exit {status} (log {log})"
    if failures:
        return "FAIL", failures, None
    if passed:
        return "PASS", [], None
    return None, [], f"no verdict in the log ({log})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to do, all when none is named")
    parser.add_argument("--work", required=True, help="build folder of this check")
    parser.add_argument("--simulator", required=True, help="simulator command to which the sources and plusargs are added")
    parser.add_argument("--rtl-root", default=str(ROOT), help="folder that holds rtl/")
    parser.add_argument("--expected", default=str(EXPECTED), help="expected-failure list, one RUN<TAB>reason a line")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    parser.add_argument("--period-ns", help="core clock period, else the bench's own 0.8888 ns")
    args = parser.parse_args()

    problems = []
    unknown = [run for run in args.runs if run not in RUNS]
    if unknown:
        problems.append(f"unknown runs {', '.join(unknown)}")
    expected, errors = read_expected(Path(args.expected))
    problems += errors
    rtl = sorted((Path(args.rtl_root).resolve() / "rtl").glob("*.sv"))
    if not rtl:
        problems.append(f"no RTL in {Path(args.rtl_root) / 'rtl'}")
    missing = [str(source) for source in BENCH_FILES if not source.is_file()]
    if missing:
        problems.append(f"missing {', '.join(missing)}")
    if problems:
        for problem in problems:
            print(f"interface runs: {problem}")
        print("INTERFACE RUNS FAIL")
        return 1

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    print(f"interface runs at a core period of {args.period_ns or '0.8888'} ns")
    passed = 0
    expected_failures = 0
    for run in args.runs or list(RUNS):
        verdict, failures, problem = run_one(args, run, rtl + BENCH_FILES)
        if problem:
            problems.append(f"{run}: {problem}")
            print(f"{run}: no verdict, {problem}")
        elif verdict == "PASS" and run in expected:
            problems.append(f"{run}: passed, so the fault seems mended and its line must go from {Path(args.expected).name}")
            print(f"{run}: pass, but listed as an expected failure")
        elif verdict == "PASS":
            passed += 1
            print(f"{run}: pass")
        elif run in expected:
            expected_failures += 1
            print(f"expected failure: {run}: {expected[run]}")
        else:
            problems.append(f"{run}: failed")
            print(f"{run}: FAIL")
        for line in failures[:6]:
            print(f"  {line}")

    for problem in problems:
        print(f"interface runs: {problem}")
    print(f"interface runs: {passed} passed, {expected_failures} expected failures, {len(problems)} problems")
    print("INTERFACE RUNS FAIL" if problems else "INTERFACE RUNS PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
