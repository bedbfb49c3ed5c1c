#!/usr/bin/env python3
"""Sign-off power of the block by class of cell and by unit, from the per-instance power of a sign-off run."""

import argparse
import collections
import json
import math
import sys
import tomllib

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.05

CLASSES = (
    "buffer banks",
    "lane FIFOs",
    "descriptor and link macros",
    "clock gates",
    "scan flops",
    "clock tree buffers",
    "other buffers and logic",
    "fillers, decaps and taps",
)
MACRO_CLASSES = {
    "fakeram_256x128": "buffer banks",
    "fakeregfile_64x64": "lane FIFOs",
    "fakeram7_256x32": "descriptor and link macros",
}

# the tree builder names every buffer and dummy load it adds, behind a gate or not, with one of these
CLOCK_TREE_PREFIXES = ("clkbuf", "clkload")
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
OTHER_FLOP_PREFIXES = ("DFF", "DHL", "DLL")


class InputError(Exception):
    pass


def read_instances(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise InputError("empty file")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise InputError(f"no column {', '.join(missing)} in the header")
    index = {column: header.index(column) for column in COLUMNS}

    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"line {number}: {len(fields)} fields where the header has {len(header)}")
        try:
            total_w = float(fields[index["total_w"]])
            for column in ("internal_w", "switching_w", "leakage_w"):
                float(fields[index[column]])
        except ValueError:
            raise InputError(f"line {number}: a power that is not a number") from None
        if not math.isfinite(total_w):
            raise InputError(f"line {number}: total_w is {fields[index['total_w']]}")
        rows.append((fields[index["instance"]], fields[index["cell"]], total_w * 1000.0))
    if not rows:
        raise InputError("a header and no instances")
    return rows


def read_macro_mw(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not macro_mw:
        raise InputError("no [power] macro_mw table")
    return macro_mw


def classify(instance, cell):
    if cell in MACRO_CLASSES:
        return MACRO_CLASSES[cell]
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith("SDF"):
        return "scan flops"
    if instance.startswith(CLOCK_TREE_PREFIXES):
        return "clock tree buffers"
    if cell.startswith(PHYSICAL_PREFIXES):
        return "fillers, decaps and taps"
    return "other buffers and logic"


def unit_of(instance):
    first = instance.split(".")[0]
    return first if first.startswith("u_") else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--limits", required=True, help="sign-off limits file with [power] macro_mw")
    parser.add_argument("--report", help="report.json of the same run, whose power_mw the sum must meet")
    parser.add_argument("-o", "--output", help="also write the tables to this file")
    args = parser.parse_args()

    try:
        rows = read_instances(args.instances)
    except (OSError, UnicodeDecodeError, InputError) as error:
        print(f"power_by_class: {args.instances}: {error}")
        return 1
    try:
        macro_mw = read_macro_mw(args.limits)
    except (OSError, tomllib.TOMLDecodeError, InputError) as error:
        print(f"power_by_class: {args.limits}: {error}")
        return 1

    # sums by class and unit
    class_mw = dict.fromkeys(CLASSES, 0.0)
    class_count = dict.fromkeys(CLASSES, 0)
    unit_mw = collections.defaultdict(float)
    unit_count, unit_flops, unit_gates = collections.Counter(), collections.Counter(), collections.Counter()
    fixed_mw = 0.0
    macros = 0
    other_flops = 0
    for instance, cell, power_mw in rows:
        if (cell in macro_mw) != (cell in MACRO_CLASSES):
            print(f"power_by_class: macro {cell} ({instance}) has no class or no fixed power in {args.limits}")
            return 1
        if cell in macro_mw:
            fixed_mw += macro_mw[cell]
            macros += 1
        name = classify(instance, cell)
        class_mw[name] += power_mw
        class_count[name] += 1
        other_flops += cell.startswith(OTHER_FLOP_PREFIXES)
        unit = unit_of(instance)
        unit_mw[unit] += power_mw
        unit_count[unit] += 1
        unit_flops[unit] += name == "scan flops"
        unit_gates[unit] += name == "clock gates"
    cells_mw = sum(class_mw.values())
    total_mw = cells_mw + fixed_mw

    # class table
    lines = [f"{'class':<28}{'instances':>10}{'mW':>9}"]
    for name in CLASSES:
        lines.append(f"{name:<28}{class_count[name]:>10,}{class_mw[name]:>9.1f}")
    lines.append(f"{'instances in total':<28}{len(rows):>10,}{cells_mw:>9.1f}")
    lines.append(f"{'fixed macro figure':<28}{macros:>10,}{fixed_mw:>9.1f}")
    lines.append(f"{'sign-off total':<28}{'':>10}{total_mw:>9.1f}")
    lines.append(f"registers: {class_count['scan flops']:,} scan flops, and {other_flops:,} flops without scan"
                 " in other buffers and logic")

    # unit table
    lines += ["", f"{'unit':<28}{'instances':>10}{'flops':>8}{'gates':>7}{'mW':>9}"]
    for unit in sorted(unit_mw, key=lambda unit: (-unit_mw[unit], unit)):
        lines.append(f"{unit:<28}{unit_count[unit]:>10,}{unit_flops[unit]:>8,}{unit_gates[unit]:>7,}"
                     f"{unit_mw[unit]:>9.1f}")
    lines.append(f"{'total':<28}{len(rows):>10,}{class_count['scan flops']:>8,}{class_count['clock gates']:>7,}"
                 f"{cells_mw:>9.1f}")

    # agreement with the run's own figures
    status = 0
    if args.report:
        try:
            with open(args.report) as handle:
                figures = json.load(handle)["figures"]
            reported = {key: float(figures[key]) for key in ("power_mw", "macro_power_mw")}
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"power_by_class: {args.report}: no figures.power_mw or figures.macro_power_mw ({error!r})")
            return 1
        macros_mw = sum(class_mw[MACRO_CLASSES[cell]] for cell in MACRO_CLASSES) + fixed_mw
        lines.append("")
        for key, ours in (("power_mw", total_mw), ("macro_power_mw", macros_mw)):
            difference = ours - reported[key]
            verdict = "agrees" if abs(difference) <= TOLERANCE_MW else "FAIL"
            lines.append(f"report {key} {reported[key]:.3f} mW, here {ours:.3f} mW, {difference:+.3f} mW: {verdict}")
            if verdict == "FAIL":
                status = 1

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    if status:
        print(f"power_by_class: the sums differ from {args.report} by more than {TOLERANCE_MW} mW")
    return status


if __name__ == "__main__":
    sys.exit(main())
