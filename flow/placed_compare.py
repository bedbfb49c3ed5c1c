#!/usr/bin/env python3
"""Placed timing of the grade against the block's CI placement, and the plan's stage budget against both."""

import argparse
import csv
import os
import re
import statistics
import sys

SUMMARY_KEYS = ("sdc", "database", "core_period_ps", "setup_wns_ps", "setup_tns_ps", "setup_endpoints",
                "setup_failing", "hold_wns_ps", "hold_tns_ps", "hold_endpoints", "hold_failing")
ENDPOINT_COLUMNS = ("endpoint", "unit", "startpoint", "launch", "capture", "slack_ps", "arrival_ps", "required_ps",
                    "start_arrival_ps")
CELL_KINDS = ("logic", "buffer", "flop", "scan", "hold", "clock", "tie", "tap", "macro", "area_um2")

# the plan's stage budget at the grade's period
PLAN_REGISTER_PS = 142.0
PLAN_DATA_DERATE = 1.05
PLAN_CLOCK_DERATE_PS = 21.0
PLAN_LOGIC_PS = 583.0
BUDGET_PATHS = 200


class ReportError(Exception):
    pass


def read_summary(folder):
    path = os.path.join(folder, "summary.txt")
    if not os.path.isfile(path):
        raise ReportError(f"{path}: no such file")
    values = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ReportError(f"{path}:{number}: not a key and a value: {line.rstrip()}")
            values[fields[0]] = fields[1]
    for key in SUMMARY_KEYS:
        if key not in values:
            raise ReportError(f"{path}: no {key}")
    for key in SUMMARY_KEYS[2:]:
        try:
            values[key] = float(values[key])
        except ValueError:
            raise ReportError(f"{path}: {key} is not a number: {values[key]}") from None
    return values


def read_endpoints(folder, name, expected_count):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        raise ReportError(f"{path}: no such file")
    rows = {}
    with open(path) as source:
        reader = csv.reader(source, delimiter="\t")
        header = next(reader, None)
        if header is None or tuple(header) != ENDPOINT_COLUMNS:
            raise ReportError(f"{path}: header is {header}, not {list(ENDPOINT_COLUMNS)}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(ENDPOINT_COLUMNS):
                raise ReportError(f"{path}:{number}: {len(fields)} fields")
            row = dict(zip(ENDPOINT_COLUMNS, fields))
            for key in ENDPOINT_COLUMNS[5:]:
                try:
                    row[key] = float(row[key])
                except ValueError:
                    raise ReportError(f"{path}:{number}: {key} is not a number: {row[key]}") from None
            if row["endpoint"] in rows:
                raise ReportError(f"{path}:{number}: endpoint {row['endpoint']} listed twice")
            rows[row["endpoint"]] = row
    if len(rows) != expected_count:
        raise ReportError(f"{path}: {len(rows)} endpoints, where the summary counts {expected_count:.0f}")
    return rows


def read_cell_kinds(summary):
    path = os.path.join(os.path.dirname(summary["database"]), "cell_kinds.txt")
    if not os.path.isfile(path):
        raise ReportError(f"{path}: no such file")
    kinds = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) == 2:
                kinds[fields[0]] = float(fields[1])
    for kind in CELL_KINDS:
        if kind not in kinds:
            raise ReportError(f"{path}: no {kind}")
    return kinds


class Report:
    def __init__(self, folder, period):
        self.folder = folder
        self.summary = read_summary(folder)
        if abs(self.summary["core_period_ps"] - period) > 0.01:
            raise ReportError(f"{folder}: core period {self.summary['core_period_ps']} ps, where {period} ps was given")
        self.period = period
        self.setup = read_endpoints(folder, "setup_endpoints.tsv", self.summary["setup_endpoints"])
        self.hold = read_endpoints(folder, "hold_endpoints.tsv", self.summary["hold_endpoints"])
        self.cells = read_cell_kinds(self.summary)
        failing = sum(1 for row in self.setup.values() if row["slack_ps"] < 0)
        if failing != self.summary["setup_failing"]:
            raise ReportError(f"{folder}: {failing} failing setup endpoints listed, "
                              f"where the summary counts {self.summary['setup_failing']:.0f}")


def short(name):
    """A register's name without the mapped cell's suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_", "", name)


def core_path(row):
    return row["launch"] == "core_clk" and row["capture"] == "core_clk"


def register_path(row):
    return "/" in row["startpoint"] and "/" in row["endpoint"] and row["endpoint"].endswith("/D")


def spread(values):
    values = sorted(values)
    if not values:
        return "none"
    return (f"{len(values)} endpoints, min {values[0]:.1f}, median {statistics.median(values):.1f}, "
            f"max {values[-1]:.1f} ps")


def table(rows, header):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join("=" * width for width in widths)]
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(lines[0])
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(lines[0])
    return lines


def units_failing(report):
    units = {}
    for row in report.setup.values():
        if row["slack_ps"] < 0:
            count, total, worst = units.get(row["unit"], (0, 0.0, 0.0))
            units[row["unit"]] = (count + 1, total + row["slack_ps"], min(worst, row["slack_ps"]))
    return units


def compare(grade, block, block_at_grade, loss):
    out = []

    out.append("Placed timing, SS (setup) and FF (hold), mode func, ideal clocks, wires from placement")
    out.append("")
    columns = [("block placement", block), ("block placement", block_at_grade), ("grade placement", grade)]
    rows = []
    rows.append(["core period"] + [f"{report.period:g} ps" for _, report in columns])
    for key, label in (("setup_wns_ps", "setup WNS, SS"), ("setup_tns_ps", "setup TNS, SS"),
                       ("hold_wns_ps", "hold WNS, FF"), ("hold_tns_ps", "hold TNS, FF")):
        rows.append([label] + [f"{report.summary[key]:+.1f} ps" if report.summary[key] else "0"
                               for _, report in columns])
    for key, label in (("setup_failing", "failing endpoints, setup"), ("hold_failing", "failing endpoints, hold"),
                       ("setup_endpoints", "setup endpoints")):
        rows.append([label] + [f"{report.summary[key]:,.0f}" for _, report in columns])
    rows.append(["placed cells, taps aside"] + [
        f"{sum(report.cells[kind] for kind in CELL_KINDS if kind not in ('tap', 'macro', 'area_um2')):,.0f}"
        for _, report in columns])
    rows.append(["cell area"] + [f"{report.cells['area_um2']:,.1f} um2" for _, report in columns])
    out += table(rows, ["figure"] + [name for name, _ in columns])
    out.append("")

    out.append("Failing setup endpoints by unit, SS")
    out.append("")
    rows = []
    at_grade, placed = units_failing(block_at_grade), units_failing(grade)
    for unit in sorted(set(at_grade) | set(placed), key=lambda name: (-placed.get(name, (0,))[0], name)):
        row = [unit]
        for units in (at_grade, placed):
            count, total, worst = units.get(unit, (0, 0.0, 0.0))
            row += [count, f"{worst:+.1f}" if count else "", f"{total:.1f}" if count else ""]
        rows.append(row)
    rows.append(["all", sum(value[0] for value in at_grade.values()), "", "",
                 sum(value[0] for value in placed.values()), "", ""])
    out += table(rows, ["unit", "block at grade", "worst (ps)", "TNS (ps)", "grade placement", "worst (ps)",
                        "TNS (ps)"])
    out.append("")

    out.append("Twenty worst setup paths of the grade placement, SS, one to an endpoint")
    out.append("")
    worst = sorted(grade.setup.values(), key=lambda row: row["slack_ps"])[:20]
    rows = [[f"{row['slack_ps']:+.1f}", short(row["startpoint"]), short(row["endpoint"])] for row in worst]
    out += table(rows, ["slack (ps)", "start point", "end point"])
    out.append("")

    out.append(f"Slack lost against {block.period:g} ps, endpoint by endpoint (expected {loss:.1f} ps on a core path)")
    out.append("")
    classes = {}
    for name, row in block.setup.items():
        other = block_at_grade.setup.get(name)
        if other is None:
            raise ReportError(f"{name} is timed in the block's placement at {block.period:g} ps but not at "
                              f"{block_at_grade.period:g} ps")
        if core_path(row):
            kind = "core"
        elif row["launch"] == "none":
            kind = "reset bounds"
        elif row["launch"] != row["capture"]:
            kind = "crossings"
        else:
            kind = "lane and ring"
        classes.setdefault(kind, []).append(row["slack_ps"] - other["slack_ps"])
    for kind in sorted(classes):
        out.append(f"- same database, {kind}: {spread(classes[kind])}")
    off = [(name, row["slack_ps"] - block_at_grade.setup[name]["slack_ps"]) for name, row in block.setup.items()
           if core_path(row) and abs(row["slack_ps"] - block_at_grade.setup[name]["slack_ps"] - loss) > 0.1]
    out.append(f"- same database, core endpoints that lose other than {loss:.1f} +- 0.1 ps: {len(off)}")
    for name, lost in sorted(off, key=lambda pair: pair[1])[:10]:
        out.append(f"    {short(name)}: {lost:.1f} ps, from {short(block.setup[name]['startpoint'])} at "
                   f"{block.period:g} ps and {short(block_at_grade.setup[name]['startpoint'])} at "
                   f"{block_at_grade.period:g} ps")
    switched = [name for name, row in block.setup.items()
                if row["launch"] != block_at_grade.setup[name]["launch"]]
    out.append(f"- same database, endpoints whose worst path is launched by another clock at {block_at_grade.period:g} ps: "
               f"{len(switched)}")
    for name in sorted(switched)[:5]:
        out.append(f"    {short(name)}: {block.setup[name]['launch']} ({short(block.setup[name]['startpoint'])}) at "
                   f"{block.period:g} ps, {block_at_grade.setup[name]['launch']} "
                   f"({short(block_at_grade.setup[name]['startpoint'])}) at {block_at_grade.period:g} ps")
    common = [name for name, row in block.setup.items() if core_path(row) and name in grade.setup]
    lost = [block.setup[name]["slack_ps"] - grade.setup[name]["slack_ps"] for name in common]
    out.append(f"- grade placement against the block's, core: {spread(lost)}")
    if lost:
        ordered = sorted(lost)
        fifth = ordered[len(ordered) // 20], ordered[len(ordered) * 19 // 20]
        out.append(f"    5% and 95% points {fifth[0]:.1f} and {fifth[1]:.1f} ps; "
                   f"{sum(1 for value in lost if value < loss - 0.1):,} lose less than {loss:.1f} ps, "
                   f"{sum(1 for value in lost if value > loss + 0.1):,} lose more")
    missing = [name for name, row in block.setup.items() if core_path(row) and name not in grade.setup]
    out.append(f"- core endpoints of the block's placement not in the grade's: {len(missing)}")
    out.append("")

    near = sorted((row for row in block.setup.values() if core_path(row) and row["slack_ps"] < loss),
                  key=lambda row: row["slack_ps"])
    out.append(f"Core paths with less than {loss:.1f} ps of setup slack at {block.period:g} ps: {len(near)}")
    out.append("")
    rows = []
    for row in near:
        placed = grade.setup.get(row["endpoint"])
        rows.append([short(row["endpoint"]), short(row["startpoint"]), f"{row['slack_ps']:+.1f}",
                     f"{block_at_grade.setup[row['endpoint']]['slack_ps']:+.1f}",
                     f"{placed['slack_ps']:+.1f}" if placed else "not timed"])
    if rows:
        out += table(rows, ["end point", "start point", f"{block.period:g} ps", f"same, {block_at_grade.period:g} ps",
                            f"grade placement"])
    by_unit = {}
    for row in near:
        by_unit[row["unit"]] = by_unit.get(row["unit"], 0) + 1
    out.append("by unit: " + ", ".join(f"{unit} {count}" for unit, count in
                                       sorted(by_unit.items(), key=lambda pair: (-pair[1], pair[0]))))
    out.append("")

    out.append(f"Stage budget on the {BUDGET_PATHS} worst register-to-register core paths of each placement")
    out.append("")
    rows = []
    ranges = []
    for name, report, uncertainty in (("block placement", block, block.uncertainty),
                                      ("grade placement", grade, grade.uncertainty)):
        paths = sorted((row for row in report.setup.values() if core_path(row) and register_path(row)),
                       key=lambda row: row["slack_ps"])[:BUDGET_PATHS]
        if len(paths) < BUDGET_PATHS:
            raise ReportError(f"{report.folder}: only {len(paths)} register-to-register core paths")
        clock_to_output = statistics.median(row["start_arrival_ps"] for row in paths)
        setup = statistics.median(report.period - uncertainty - row["required_ps"] for row in paths)
        register = sorted(row["start_arrival_ps"] + report.period - uncertainty - row["required_ps"] for row in paths)
        logic = statistics.median((row["arrival_ps"] - row["start_arrival_ps"]) / PLAN_DATA_DERATE for row in paths)
        room = (report.period - uncertainty - statistics.median(register)) / PLAN_DATA_DERATE
        ranges.append(f"{name}: clock to Q and setup {register[len(register) // 10]:.1f} to "
                      f"{register[len(register) * 9 // 10]:.1f} ps between the 10% and 90% points")
        rows.append([name, f"{report.period:g}", f"{uncertainty:g}", f"{clock_to_output:.1f}", f"{setup:.1f}",
                     f"{statistics.median(register):.1f}", f"{logic:.1f}", f"{room:.1f}",
                     f"{room - PLAN_CLOCK_DERATE_PS:.1f}"])
    out += table(rows, ["placement", "period", "uncertainty", "clock to Q (derated)", "setup",
                        "register", "nominal logic", "room at placement", "room less clock derate"])
    out += ranges
    plan_room = (grade.period - grade.uncertainty - PLAN_REGISTER_PS) / PLAN_DATA_DERATE - PLAN_CLOCK_DERATE_PS
    out.append(f"plan: ({grade.period:g} - {grade.uncertainty:g} - {PLAN_REGISTER_PS:g}) / {PLAN_DATA_DERATE:g} - "
               f"{PLAN_CLOCK_DERATE_PS:g} = {plan_room:.1f} ps (about {PLAN_LOGIC_PS:g})")
    out.append("Medians over the paths. Clock to Q is the launching register's, derated as timed, and register is clock to")
    out.append("Q and setup on each path. Nominal logic is the rest of the arrival over the data derate. Room is what a")
    out.append("stage leaves for nominal logic at zero slack; placed timing has ideal clocks and so no clock derate.")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True, help="report folder of the grade's placement")
    parser.add_argument("--block", required=True, help="report folder of the block's placement at its own period")
    parser.add_argument("--block-at-grade", required=True, help="report folder of the block's placement at the grade's")
    parser.add_argument("--grade-period-ps", type=float, required=True)
    parser.add_argument("--block-period-ps", type=float, required=True)
    parser.add_argument("--grade-uncertainty-ps", type=float, required=True)
    parser.add_argument("--block-uncertainty-ps", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        grade = Report(args.grade, args.grade_period_ps)
        block = Report(args.block, args.block_period_ps)
        block_at_grade = Report(args.block_at_grade, args.grade_period_ps)
        grade.uncertainty = block_at_grade.uncertainty = args.grade_uncertainty_ps
        block.uncertainty = args.block_uncertainty_ps
        loss = (args.block_period_ps - args.grade_period_ps) - (args.block_uncertainty_ps - args.grade_uncertainty_ps)
        lines = compare(grade, block, block_at_grade, loss)
    except ReportError as error:
        print(f"placed_compare: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
