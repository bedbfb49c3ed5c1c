#!/usr/bin/env python3
"""Compares two abstracts of the block: every pin must be equal, and the obstructions' differences are listed."""

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\n", re.S | re.M)
OBS = re.compile(r"^  OBS\n(.*?)^  END\n", re.S | re.M)
MACRO = re.compile(r"^MACRO (\S+)\n(.*?)^END \1", re.S | re.M)
HEADER = re.compile(r"^  (CLASS|ORIGIN|FOREIGN|SIZE|SYMMETRY|SITE)\b.*$", re.M)


def read(path):
    text = Path(path).read_text()
    macro = MACRO.search(text)
    if not macro:
        raise ValueError(f"{path}: no MACRO")
    body = macro.group(2)
    pins = {name: block for name, block in PIN.findall(body)}
    if not pins:
        raise ValueError(f"{path}: no PIN")
    obstruction = OBS.search(body)
    if not obstruction:
        raise ValueError(f"{path}: no OBS")
    layers = {}
    layer = None
    for line in obstruction.group(1).splitlines():
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
            layers.setdefault(layer, [])
        elif line.strip() and layer:
            layers[layer].append(line.strip())
    return macro.group(1), [match.group(0) for match in HEADER.finditer(body)], pins, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    try:
        name_before, header_before, pins_before, obs_before = read(args.before)
        name_after, header_after, pins_after, obs_after = read(args.after)
    except (OSError, ValueError) as error:
        print(f"lef compare: {error}")
        print("LEF COMPARE FAIL")
        return 1

    problems = []
    if name_before != name_after:
        problems.append(f"macro {name_before} against {name_after}")
    if header_before != header_after:
        problems.append("class, origin, size, symmetry or site differ")
    for name in sorted(set(pins_before) | set(pins_after)):
        if name not in pins_after:
            problems.append(f"pin {name} is gone")
        elif name not in pins_before:
            problems.append(f"pin {name} is new")
        elif pins_before[name] != pins_after[name]:
            problems.append(f"pin {name} differs")
    print(f"{len(pins_before)} pins before, {len(pins_after)} after")

    changed = 0
    for layer in sorted(set(obs_before) | set(obs_after)):
        before = set(obs_before.get(layer, []))
        after = set(obs_after.get(layer, []))
        if before != after:
            changed += 1
            print(f"obstruction {layer}: {len(before - after)} shapes gone, {len(after - before)} new")
    if not changed:
        print("obstructions equal on every layer")
    for problem in problems:
        print(f"lef compare: {problem}")
    print("LEF COMPARE FAIL" if problems else "LEF COMPARE PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
