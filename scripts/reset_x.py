#!/usr/bin/env python3
"""Four-state reset check of the RTL, judged from the testbench's log."""

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "reset_x_tb.sv"
CONTROL_OUTPUTS = ["pkt_valid", "pkt_sop", "pkt_eop", "pkt_empty", "pt_out_ctrl", "ring_out_frame", "scan_out"]
DATA_OUTPUTS = ["pkt_data", "pt_out_data", "ring_out"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="build folder of this check")
    parser.add_argument("--simulator", required=True, help="simulator command, to which -f FILES is added")
    parser.add_argument("--rtl-root", default=str(ROOT), help="folder of the design's files")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("--period-ns", help="core clock period, else the bench's own 0.8888 ns")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    sources = [Path(args.rtl_root).resolve() / name for name in design["files"]]
    sources += sorted((ROOT / "tb" / "macros").glob("*.v")) + sorted((ROOT / "tb" / "cells").glob("*.sv"))
    sources.append(BENCH)
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        print(f"reset x: missing {', '.join(missing)}")
        print("RESET X FAIL")
        return 1
    files = work / "files.f"
    files.write_text("\n".join(str(source) for source in sources) + "\n")
    print(f"reset x at a core period of {args.period_ns or '0.8888'} ns")

    # simulation
    log = work / "simulation.log"
    problems = []
    with open(log, "w") as out:
        try:
            plusargs = [f"+period_ns={args.period_ns}"] if args.period_ns else []
            status = subprocess.run(shlex.split(args.simulator) + ["-f", str(files)] + plusargs, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
            problems.append(f"simulation timed out after {args.timeout} s")
        except OSError as error:
            status = None
            problems.append(f"cannot start the simulator: {error}")
    if status not in (0, None):
        problems.append(f"simulator exit {status} (log {log})")

    # judgement
    line_format = re.compile(r"^(control|data) (\w+) samples (\d+) unknown (\d+)(?: from ([\d.]+) ns to ([\d.]+) ns)? "
                             r"(PASS|FAIL|REPORTED)$")
    results = {}
    verdict = None
    for line in log.read_text().splitlines():
        match = line_format.match(line.strip())
        if match:
            results[match.group(2)] = match.groups()
        elif line.strip() in ("BENCH PASS", "BENCH FAIL"):
            verdict = line.strip()
    print(f"{'output':<15}  {'kind':<7}  {'samples':>7}  {'unknown':>7}  {'unknown from, ns':>20}  result")
    for name in CONTROL_OUTPUTS + DATA_OUTPUTS:
        if name not in results:
            problems.append(f"{name}: no result in the log")
            continue
        kind, _, samples, unknowns, first, last, outcome = results[name]
        span = f"{first} to {last}" if first else "-"
        print(f"{name:<15}  {kind:<7}  {samples:>7}  {unknowns:>7}  {span:>20}  {outcome}")
        if name in CONTROL_OUTPUTS and (kind != "control" or int(samples) == 0 or int(unknowns) or outcome != "PASS"):
            problems.append(f"{name}: unknown in {unknowns} of {samples} samples after its reset")
    if verdict != "BENCH PASS":
        problems.append(f"bench verdict: {verdict or 'none'}")
    for problem in problems:
        print(f"reset x: {problem}")
    print("RESET X FAIL" if problems else "RESET X PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
