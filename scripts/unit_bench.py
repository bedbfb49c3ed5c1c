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
QUEUE_RTL = REG_FILE_RTL + ["rtl/sram_sp_256x128.sv", "rtl/sram_sp_256x32.sv", "rtl/queue_writer.sv",
                            "rtl/queue_reader.sv"]
PERIOD_RTL = REG_FILE_RTL + ["rtl/otu_framer.sv", "rtl/gmp_demap.sv", "rtl/resize_ctrl.sv"]
FRAMER_RTL = REG_FILE_RTL + ["rtl/otu_framer.sv"]
LANE_RTL = ["rtl/sync_bit.sv", "rtl/reset_sync.sv", "rtl/clock_gate.sv", "rtl/reg_file.sv", "rtl/sram_2c_64x64.sv",
            "rtl/lane_rx.sv", "rtl/lane_deskew.sv"]
QUEUE_MACROS = [ROOT / "tb" / "macros" / "fakeram_256x128.v", ROOT / "tb" / "macros" / "fakeram7_256x32.v"]

# Each bench: its RTL (under the RTL root), the bench's own files and its seeds.
BENCHES = {
    "reg_file": dict(rtl=REG_FILE_RTL, bench=[ICG_MODEL, ROOT / "tests" / "reg_file_tb.sv"], seeds=[1, 2, 3, 4]),
    "gfp_count": dict(rtl=REG_FILE_RTL + ["rtl/gfp_delineator.sv"],
                      bench=[ICG_MODEL, BENCH_PACKAGE, ROOT / "tests" / "gfp_count_tb.sv"], seeds=[1, 2, 3, 4]),
    "queue": dict(rtl=QUEUE_RTL, bench=[ICG_MODEL] + QUEUE_MACROS + [ROOT / "tests" / "queue_tb.sv"],
                  seeds=[1, 2, 3, 4]),
    "lanes": dict(rtl=LANE_RTL, bench=[ICG_MODEL, ROOT / "tb" / "macros" / "fakeregfile_64x64.v",
                                       ROOT / "tests" / "lanes_tb.sv"], seeds=[1, 2, 3, 4]),
    "period": dict(rtl=PERIOD_RTL, bench=[ICG_MODEL, BENCH_PACKAGE, ROOT / "tests" / "period_tb.sv"],
                   seeds=[1, 2, 3, 4]),
    "framer": dict(rtl=FRAMER_RTL, bench=[ICG_MODEL, ROOT / "tests" / "cases" / "otu_framer_release_1.sv",
                                          ROOT / "tests" / "framer_tb.sv"], seeds=[1, 2, 3, 4]),
}

CASE_LINE = re.compile(r"^case (\S+) (PASS|FAIL)\b(.*)$")
EXPECTED_LINE = re.compile(r"^(\S+) (\S+)\t(\S.*)$")
MESSAGE_LINE = re.compile(r"^(reg file|gfp count|queue|lanes|period|framer): ")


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


def run_seed(args, bench, files, seed, expected):
    """Run one seed of a bench and return the list of problems found in its log."""
    log = Path(args.work) / f"{bench}_seed_{seed}.log"
    label = f"{bench} seed {seed}"
    problems = []
    command = shlex.split(args.simulator.replace("{top}", f"{bench}_tb")) + ["-f", str(files), f"+seed={seed}"]
    if args.period_ns:
        command.append(f"+period_ns={args.period_ns}")
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
            problems.append(f"{label}: simulation timed out after {args.timeout} s")
        except OSError as error:
            status = None
            problems.append(f"{label}: cannot start the simulator: {error}")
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
    listed_failures = 0
    for name in planned:
        reason = expected.get((bench, name))
        if name not in results:
            problems.append(f"{label}: case {name}: no result")
        elif results[name][0] != "PASS":
            if reason is None:
                problems.append(f"{label}: case {name}: FAIL {results[name][1]}")
            else:
                listed_failures += 1
                print(f"expected failure: {label}: case {name}: {reason}")
        elif reason is not None:
            problems.append(f"{label}: case {name} passed, where it is listed as an expected failure ({reason}): "
                            "if the fault is mended, its line must go")
    for (listed_bench, name) in expected:
        if listed_bench == bench and name not in planned:
            problems.append(f"{label}: listed case {name} is not in the plan")
    for name in results:
        if name not in planned:
            problems.append(f"{label}: case {name} is not in the plan")

    # A bench whose only failures are listed ends with BENCH FAIL and a non-zero exit, and nothing else may.
    clean = not problems and listed_failures > 0 and listed_failures == len(planned) - passed
    if status not in (0, None) and not (clean and verdict == "BENCH FAIL"):
        problems.append(f"{label}: simulator exit {status} (log {log})")
    if verdict != "BENCH PASS" and not (clean and verdict == "BENCH FAIL"):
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
    parser.add_argument("--period-ns", help="core clock period given to every bench, else the bench's own 0.8888 ns")
    parser.add_argument("--expected", default=str(ROOT / "tests" / "cases" / "unit_benches.expected"),
                        help="cases that fail on the present RTL, one BENCH CASE<TAB>reason a line")
    args = parser.parse_args()

    if "{top}" not in args.simulator:
        print("unit bench: the simulator command has no {top}")
        print("UNIT BENCHES FAIL")
        return 1
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    expected, problems = read_expected(Path(args.expected))
    print(f"unit benches at a core period of {args.period_ns or '0.8888'} ns")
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
            problems += run_seed(args, bench, files, seed, expected)

    for problem in problems:
        print(f"unit bench: {problem}")
    print("UNIT BENCHES FAIL" if problems else "UNIT BENCHES PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
