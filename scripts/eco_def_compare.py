#!/usr/bin/env python3
"""Compare a released DEF with its metal-only ECO net by net and cell by cell."""

import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    """Statements of each section by name, and the lines outside the sections (rows, tracks, vias and the rest)."""
    sections = {name: {} for name in SECTIONS}
    header = []
    current = None
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if current is None:
                if words and words[0] in SECTIONS:
                    current = words[0]
                else:
                    header.append(" ".join(words))
                continue
            if words[:2] == ["END", current]:
                current = None
                continue
            statement.extend(words)
            if words and words[-1] == ";" or line.rstrip().endswith(";"):
                if statement and statement[0] == "-":
                    name = statement[1]
                    key = name if current != "BLOCKAGES" else len(sections[current])
                    if key in sections[current]:
                        raise SystemExit(f"eco_def_compare: {path}: {current} {name} appears twice")
                    sections[current][key] = " ".join(statement[2:])
                elif statement:
                    raise SystemExit(f"eco_def_compare: {path}: {current} statement not read: {' '.join(statement)[:80]}")
                statement = []
    if current is not None:
        raise SystemExit(f"eco_def_compare: {path} ends inside {current}")
    for name in ("COMPONENTS", "NETS"):
        if not sections[name]:
            raise SystemExit(f"eco_def_compare: {path} has no {name}")
    return sections, header


def split_net(text):
    """Pins of a net and its wiring, the wiring as a sorted list of its path elements."""
    head, plus, rest = text.partition("+")
    pins = sorted(CONNECTION.findall(head))
    elements = sorted(part.strip() for part in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b|\+ COVER\b", plus + rest)
                      if part.strip())
    return pins, elements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="DEF as released")
    parser.add_argument("patched", help="DEF after the ECO")
    parser.add_argument("--touched", required=True, help="file of the nets that the edits touched, one a line")
    parser.add_argument("--report", help="file for the summary as well")
    args = parser.parse_args()

    with open(args.touched) as names:
        touched = {line.strip() for line in names if line.strip()}
    if not touched:
        print(f"eco_def_compare: {args.touched} names no net")
        return 1
    released, released_header = read_def(args.released)
    patched, patched_header = read_def(args.patched)

    lines = []
    failures = []
    cells = 0
    if released_header != patched_header:
        failures.append("the lines outside the sections (die, rows, tracks, vias, rules) differ")
    for section in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"):
        old, new = released[section], patched[section]
        differing = sorted(str(name) for name in set(old) | set(new) if old.get(name) != new.get(name))
        lines.append(f"{section.lower():<12} {len(old):>7} released {len(new):>7} patched {len(differing):>5} differ")
        if section == "COMPONENTS":
            cells = len(differing)
        for name in differing[:10]:
            failures.append(f"{section.lower()} {name}: {old.get(name, '(missing)')[:80]} -> {new.get(name, '(missing)')[:80]}")

    old, new = released["NETS"], patched["NETS"]
    wiring_changed = []
    pins_changed = []
    outside = []
    for name in sorted(set(old) | set(new)):
        before = split_net(old[name]) if name in old else ([], [])
        after = split_net(new[name]) if name in new else ([], [])
        if before == after:
            continue
        if before[0] != after[0]:
            pins_changed.append(name)
        if before[1] != after[1]:
            wiring_changed.append(name)
        if name not in touched:
            outside.append(name)
    unchanged_touched = sorted(touched - set(wiring_changed) - set(pins_changed))
    lines.append(f"{'nets':<12} {len(old):>7} released {len(new):>7} patched {len(set(wiring_changed) | set(pins_changed)):>5} differ")
    lines.append(f"nets with other pins: {len(pins_changed)} {' '.join(pins_changed[:20])}")
    lines.append(f"nets with other wiring: {len(wiring_changed)} {' '.join(wiring_changed[:20])}")
    lines.append(f"touched nets left as they were: {len(unchanged_touched)} {' '.join(unchanged_touched[:20])}")
    for name in outside[:20]:
        failures.append(f"net {name} differs and is not a touched net")
    if len(outside) > 20:
        failures.append(f"{len(outside) - 20} more nets outside the touched set differ")

    lines.extend(f"FAIL: {failure}" for failure in failures)
    lines.append(f"eco_def_compare: {'FAIL' if failures else 'PASS'}, {len(outside)} nets outside the touched set differ, "
                 f"{cells} cells differ")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
