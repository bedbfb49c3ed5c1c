#!/usr/bin/env python3
"""Copy a Liberty timing model with the constraint tables of one pin's check moved by a fixed amount."""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def shift_values(line, amount):
    return NUMBER.sub(lambda match: f"{float(match.group()) + amount:.2f}", line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--type", required=True, help="timing_type of the arc, such as hold_rising")
    parser.add_argument("--by", type=float, required=True, help="ps added to every constraint of the arc")
    arguments = parser.parse_args()

    with open(arguments.model) as handle:
        lines = handle.read().split("\n")

    opening = f'pin("{arguments.pin}") {{'
    starts = [number for number, line in enumerate(lines) if line.strip() == opening]
    if len(starts) != 1:
        raise SystemExit(f"{arguments.model}: {len(starts)} pins named {arguments.pin}")

    # Walk the pin's group by its braces. A timing group is moved once its timing_type is seen, which the writer puts
    # ahead of the tables.
    depth = 0
    timing_depth = None
    moving = False
    changed = 0
    for number in range(starts[0], len(lines)):
        line = lines[number]
        text = line.strip()
        if text.startswith("timing()"):
            timing_depth = depth
            moving = False
        elif timing_depth is not None and text == f"timing_type : {arguments.type};":
            moving = True
        elif moving and (text.startswith("values(") or text.startswith('"')):
            lines[number] = shift_values(line, arguments.by)
            changed += 1
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth == timing_depth:
            timing_depth = None
            moving = False
        if depth == 0:
            break
    if not changed:
        raise SystemExit(f"{arguments.model}: pin {arguments.pin} has no {arguments.type} arc")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"shift_model_arc: {changed} rows of {arguments.pin} {arguments.type} moved by {arguments.by:+g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
