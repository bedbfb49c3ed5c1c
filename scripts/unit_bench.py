#!/usr/bin/env python3
"""Unit benches that drive one module's ports, judged from each bench's log over several seeds."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ICG_MODEL = ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_R.sv"
BENCH_PACKAGE = ROOT / "tb" / "kemenche_tb_pkg.sv"

REG_FILE_RTL = ["rtl/sync_bit.sv", "rtl/clock_gate.sv", "rtl/reg_file.sv"]

# Each bench: its RTL (under the RTL root), the bench's own files and its seeds.
BENCHES = {
    "reg_file": dict(rtl=REG_FILE_RTL, bench=[ICG_MODEL, ROOT / "tests" / "reg_file_tb.sv"], seeds=[1, 2, 3, 4]),
    "gfp_count": dict(rtl=REG_FILE_RTL + ["rtl/gfp_delineator.sv"],
                      bench=[ICG_MODEL, BENCH_PACKAGE, ROOT / "tests" / "gfp_count_tb.sv"], seeds=[1, 2, 3, 4]),
}

CASE_LINE = re.compile(r"^case (\S+) (PASS|FAIL)\b(.*)$")
MESSAGE_LINE = re.compile(r"^(reg file|gfp count): ")


def run_seed(args, bench, files, seed):
    """Run one seed of a bench and return the list of problems found in its log."""
    log = Path(args.work) / f"{bench}_seed_{seed}.log"
    label = f"{bench} seed {seed}"
    problems = []
    command = shlex.split(args.simulator.replace("{top}", f"{bench}_tb")) + ["-f", str(files), f"+seed={seed}"]
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
            problems.append(f"{label}: simulation timed out after {args.timeout} s")
        except OSError as error:
            status = None
            problems.append(f"{label}: cannot start the simulator: {error}")
    if status not in (0, None):
        problems.append(f"{label}: simulator exit {status} (log {log})")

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
        problems.append(f"{label}: no plan line in the log")
        planned = []
    passed = sum(1 for name in planned if results.get(name, ("",))[0] == "PASS")
    print(f"{label}: {passed} of {len(planned)} cases passed, {verdict or 'no verdict'}")
    for name in planned:
        if name not in results:
            problems.append(f"{label}: case {name}: no result")
        elif results[name][0] != "PASS":
            problems.append(f"{label}: case {name}: FAIL {results[name][1]}")
    for name in results:
        if name not in planned:
            problems.append(f"{label}: case {name} is not in the plan")
    if verdict != "BENCH PASS":
        problems.append(f"{label}: bench verdict {verdict or 'none'}")
    if problems:
        for message in messages:
            print(f"  {message}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("benches", nargs="+", choices=sorted(BENCHES), help="benches to run")
    parser.add_argument("--work", required=True, help="build folder of this check")
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {top} for the bench's top, to which -f FILES and +seed=N are added")
    parser.add_argument("--rtl-root", default=str(ROOT), help="folder that holds rtl/")
    parser.add_argument("--seeds", type=int, nargs="+", help="seeds, in place of each bench's own")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each seed")
    args = parser.parse_args()

    if "{top}" not in args.simulator:
        print("unit bench: the simulator command has no {top}")
        print("UNIT BENCHES FAIL")
        return 1
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    problems = []
    for bench in args.benches:
        setup = BENCHES[bench]
        sources = [Path(args.rtl_root).resolve() / name for name in setup["rtl"]] + setup["bench"]
        missing = [str(source) for source in sources if not source.is_file()]
        if missing:
            problems.append(f"{bench}: missing {', '.join(missing)}")
            continue
        files = work / f"{bench}_files.f"
        files.write_text("\n".join(str(source) for source in sources) + "\n")
        for seed in args.seeds or setup["seeds"]:
            problems += run_seed(args, bench, files, seed)

    for problem in problems:
        print(f"unit bench: {problem}")
    print("UNIT BENCHES FAIL" if problems else "UNIT BENCHES PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
