#!/usr/bin/env python3
"""Lane FIFO handshake bench of one lane and the core, judged from the bench's log over several seeds."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "lane_fifo_tb.sv"
MACRO = ROOT / "tb" / "macros" / "fakeregfile_64x64.v"
ICG_MODEL = ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_R.sv"
RTL_FILES = ["rtl/sync_bit.sv", "rtl/reset_sync.sv", "rtl/clock_gate.sv", "rtl/sram_2c_64x64.sv", "rtl/lane_rx.sv",
             "rtl/lane_deskew.sv"]

BENCH_NAME = "lane_fifo"

CASE_LINE = re.compile(r"^case (\S+) (PASS|FAIL)\b(.*)$")
EXPECTED_LINE = re.compile(r"^(\S+) (\S+)\t(\S.*)$")
MESSAGE_LINE = re.compile(r"^lane fifo: \S+: [\d.]+ ns: ")


def read_expected(path):
    """Read the cases that fail on the present RTL, as {(bench, case): reason}, and any problems with the list."""
    expected = {}
    if not path.is_file():
        return expected, [f"missing list of expected failures {path}"]
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = EXPECTED_LINE.match(line)
        if not match:
            problems.append(f"{path.name} line {number}: not BENCH CASE<TAB>reason: {line}")
            continue
        expected[(match.group(1), match.group(2))] = match.group(3)
    return expected, problems


def run_seed(args, files, seed, expected):
    """Run one seed and return the list of problems found in its log."""
    log = Path(args.work) / f"seed_{seed}.log"
    problems = []
    command = shlex.split(args.simulator) + ["-f", str(files), f"+seed={seed}"]
    if args.period_ns:
        command.append(f"+period_ns={args.period_ns}")
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
            problems.append(f"seed {seed}: simulation timed out after {args.timeout} s")
        except OSError as error:
            status = None
            problems.append(f"seed {seed}: cannot start the simulator: {error}")
    planned = None
    results = {}
    messages = []
    verdict = None
    for line in log.read_text(errors="replace").splitlines():
        line = line.strip()
        match = CASE_LINE.match(line)
        if line.startswith("plan"):
            planned = line.split()[1:]
        elif match:
            results[match.group(1)] = (match.group(2), match.group(3).strip())
        elif MESSAGE_LINE.match(line):
            messages.append(line)
        elif line in ("BENCH PASS", "BENCH FAIL"):
            verdict = line

    if not planned:
        problems.append(f"seed {seed}: no plan line in the log")
        planned = []
    passed = sum(1 for name in planned if results.get(name, ("",))[0] == "PASS")
    print(f"seed {seed}: {passed} of {len(planned)} cases passed, {verdict or 'no verdict'}")
    listed_failures = 0
    for name in planned:
        reason = expected.get((BENCH_NAME, name))
        if name not in results:
            problems.append(f"seed {seed}: case {name}: no result")
        elif results[name][0] != "PASS":
            if reason is None:
                problems.append(f"seed {seed}: case {name}: FAIL {results[name][1]}")
            else:
                listed_failures += 1
                print(f"expected failure: seed {seed}: case {name}: {reason}")
        elif reason is not None:
            problems.append(f"seed {seed}: case {name} passed, where it is listed as an expected failure ({reason}): "
                            "if the fault is mended, its line must go")
    for (listed_bench, name) in expected:
        if listed_bench == BENCH_NAME and name not in planned:
            problems.append(f"seed {seed}: listed case {name} is not in the plan")
    for name in results:
        if name not in planned:
            problems.append(f"seed {seed}: case {name} is not in the plan")

    # A bench whose only failures are listed ends with BENCH FAIL and a non-zero exit, and nothing else may.
    clean = not problems and listed_failures > 0 and listed_failures == len(planned) - passed
    if status not in (0, None) and not (clean and verdict == "BENCH FAIL"):
        problems.append(f"seed {seed}: simulator exit {status} (log {log})")
    if verdict != "BENCH PASS" and not (clean and verdict == "BENCH FAIL"):
        problems.append(f"seed {seed}: bench verdict {verdict or 'none'}")
    if problems:
        for message in messages:
            print(f"  {message}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="build folder of this check")
    parser.add_argument("--simulator", required=True, help="simulator command, to which -f FILES and +seed=N are added")
    parser.add_argument("--rtl-root", default=str(ROOT), help="folder that holds rtl/")
    parser.add_argument("--seeds", type=int, nargs="+", default=list(range(1, 9)), help="bench seeds")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each seed")
    parser.add_argument("--period-ns", help="nominal core clock period, else the bench's own 0.8888 ns")
    parser.add_argument("--expected", default=str(ROOT / "tests" / "cases" / "lane_fifo.expected"),
                        help="cases that fail on the present RTL, one BENCH CASE<TAB>reason a line")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    sources = [Path(args.rtl_root).resolve() / name for name in RTL_FILES] + [ICG_MODEL, MACRO, BENCH]
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        print(f"lane fifo: missing {', '.join(missing)}")
        print("LANE FIFO FAIL")
        return 1
    files = work / "files.f"
    files.write_text("\n".join(str(source) for source in sources) + "\n")

    expected, problems = read_expected(Path(args.expected))
    print(f"lane fifo at a nominal core period of {args.period_ns or '0.8888'} ns")
    for seed in args.seeds:
        problems += run_seed(args, files, seed, expected)
    for problem in problems:
        print(f"lane fifo: {problem}")
    print("LANE FIFO FAIL" if problems else "LANE FIFO PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
