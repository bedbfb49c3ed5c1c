#!/usr/bin/env python3
"""Writes the design description of a speed grade from the block's: the same but for core_clk and the functional
constraints."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="the block's design.json")
    parser.add_argument("--period-ns", type=float, required=True, help="core_clk period of the grade")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1 or design["clocks"][0]["port"] != "core_clk":
        raise SystemExit("grade design: core_clk must be the first and only clock of that name")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    if not Path(args.sdc).is_file():
        raise SystemExit(f"grade design: {args.sdc} is missing")
    design["flow"]["sdc"] = [args.sdc]
    Path(args.output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
