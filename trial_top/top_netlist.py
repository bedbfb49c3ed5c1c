#!/usr/bin/env python3
"""Netlist of the trial top: instances of the block with every signal pin on a port of its own."""

import argparse
import re
import sys

BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def read_pins(path, macro):
    """Signal pins of the macro in the abstract, as {name: (direction, lowest bit, highest bit or None)}."""
    pins = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
            elif words[0] == "PIN":
                current = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif current and words[0] == "DIRECTION":
                current["direction"] = words[1]
            elif current and words[0] == "USE":
                current["use"] = words[1]
            elif current and words[0] == "END" and len(words) > 1 and words[1] == current["name"]:
                if current["use"] not in ("POWER", "GROUND"):
                    add_pin(pins, current)
                current = None
    if not pins:
        raise SystemExit(f"{path}: no signal pins of macro {macro}")
    return pins


def add_pin(pins, pin):
    direction = {"INPUT": "input", "OUTPUT": "output"}.get(pin["direction"])
    if direction is None:
        raise SystemExit(f"pin {pin['name']}: direction {pin['direction']} is not taken")
    match = BIT.match(pin["name"])
    if not match:
        pins[pin["name"]] = (direction, None, None)
        return
    base, index = match.group(1), int(match.group(2))
    known = pins.get(base, (direction, index, index))
    if known[0] != direction or known[1] is None:
        raise SystemExit(f"pin {pin['name']}: bits of {base} disagree")
    pins[base] = (direction, min(known[1], index), max(known[2], index))


def write_top(path, top, macro, instances, pins):
    ports = []
    declarations = []
    for prefix in instances:
        for name, (direction, low, high) in sorted(pins.items()):
            bits = f"[{high}:{low}] " if low is not None else ""
            ports.append(f"{prefix}_{name}")
            declarations.append(f"  {direction} {bits}{prefix}_{name};")

    lines = [f"module {top} ("]
    lines.append(",\n".join(f"    {port}" for port in ports))
    lines.append(");")
    lines.extend(declarations)
    for prefix in instances:
        connections = ",\n".join(f"    .{name}({prefix}_{name})" for name in sorted(pins))
        lines.append("")
        lines.append(f"  {macro} u_{prefix} (\n{connections}\n  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the block's abstract")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--instances", nargs="+", required=True, help="prefix of each instance's ports")
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()

    pins = read_pins(arguments.lef, arguments.macro)
    write_top(arguments.out, arguments.top, arguments.macro, arguments.instances, pins)
    bits = sum(1 if low is None else high - low + 1 for _, low, high in pins.values())
    print(f"top_netlist: {len(arguments.instances)} instances of {arguments.macro}, {bits} signal pins each, "
          f"{bits * len(arguments.instances)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
