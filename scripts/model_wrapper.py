#!/usr/bin/env python3
"""A netlist that holds the block's timing model alone, and the hand-off constraints adapted to it."""

import argparse
import re
import sys

DIRECTIONS = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;")


def ports(netlist, top):
    """(direction, range, name) of each port, from the top module's declarations."""
    found = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if not inside:
                continue
            if line.startswith("endmodule") or line.lstrip().startswith(("wire", "assign")) or "(" in line:
                if found:
                    break
                continue
            match = DIRECTIONS.match(line)
            if match:
                found.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not found:
        raise SystemExit(f"{netlist}: no ports of module {top}")
    return found


def write_wrapper(path, top, cell, port_list):
    lines = [f"module {top} ("]
    lines.append(",\n".join(f"    {name}" for _, _, name in port_list))
    lines.append(");")
    for direction, bits, name in port_list:
        lines.append(f"  {direction} {bits + ' ' if bits else ''}{name};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in port_list)
    lines.append(f"  {cell} u_block (\n{connections}\n  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def words(line):
    """Split one Tcl command into its words, keeping braces and brackets as written."""
    result = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
            continue
        start = index
        depth = 0
        while index < len(line):
            char = line[index]
            if char in "{[":
                depth += 1
            elif char in "}]":
                depth -= 1
            elif char.isspace() and depth == 0:
                break
            index += 1
        if depth != 0:
            raise ValueError(f"unbalanced word in: {line}")
        result.append(line[start:index])
    return result


def unbrace(word):
    return word[1:-1] if word.startswith("{") and word.endswith("}") else word


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            kind, side, name, value = line.rstrip("\n").split("\t")
            if kind == "reference":
                arrivals[(name, side)] = float(value)
    return arrivals


REFERENCE = re.compile(r"^\[get_pins (.+)\]$")
INNER = re.compile(r"\[(get_cells|get_pins|get_nets)\b")


# The model has no inner pins. A budget that counts from a reference register gets that register's clock arrival in
# the flat block added, and commands on inner objects are left out.
def adapt(line, arrivals):
    """The line for the model, or None where it is left out, and a note of what changed."""
    command = words(line)
    name = command[0]
    if name in ("set_input_delay", "set_output_delay") and "-reference_pin" in command:
        at = command.index("-reference_pin")
        match = REFERENCE.match(command[at + 1])
        if not match:
            raise SystemExit(f"unreadable reference pin: {line}")
        pin = unbrace(match.group(1))
        del command[at:at + 2]
        side = "-max" if "-max" in command else "-min" if "-min" in command else None
        if side is None:
            raise SystemExit(f"a reference pin needs -max or -min apart: {line}")
        value_at = command.index(side) + 1
        # The timer takes the reference arrival of the budget's own side, late for -max and early for -min, for
        # outputs as well as inputs.
        shift = arrivals[(pin, "late" if side == "-max" else "early")]
        if name == "set_output_delay":
            shift = -shift
        command[value_at] = f"{float(command[value_at]) + shift:.3f}"
        return " ".join(command), "reference"
    if INNER.search(line):
        return None, "inner"
    # An asynchronous input's bound ignores clock latency and ends on its synchronizer inside the block. The model has
    # no arc there, so at a top the timer would end the bound at the model's pin instead, and it is left out.
    if name == "set_max_delay" and "-ignore_clock_latency" in command and "-to" not in command \
            and "-through" not in command and "-from" in command \
            and command[command.index("-from") + 1].startswith("[get_ports "):
        return None, "asynchronous"
    return line, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the block's netlist, for its port list")
    parser.add_argument("--design", required=True)
    parser.add_argument("--sdc", required=True, help="the hand-off constraints")
    parser.add_argument("--arrivals", required=True, help="figures of the flat block, with its reference arrivals")
    parser.add_argument("--wrapper", required=True, help="the wrapper netlist to write")
    parser.add_argument("--out", required=True, help="the adapted constraints to write")
    arguments = parser.parse_args()

    write_wrapper(arguments.wrapper, arguments.design + "_wrapper", arguments.design,
                  ports(arguments.netlist, arguments.design))

    arrivals = read_arrivals(arguments.arrivals)
    counts = {"inner": 0, "reference": 0, "asynchronous": 0}
    adapted = []
    with open(arguments.sdc) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                adapted.append(line)
                continue
            try:
                result, change = adapt(line, arrivals)
            except KeyError as missing:
                raise SystemExit(f"no flat arrival for {missing}")
            if change:
                counts[change] += 1
            if result is not None:
                adapted.append(result)
    if not counts["reference"]:
        raise SystemExit(f"{arguments.sdc}: no port budget with a reference pin, so nothing was adapted")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(adapted) + "\n")
    print(f"model_wrapper: {counts['reference']} budgets moved by their reference arrival, "
          f"{counts['inner']} commands on inner objects and {counts['asynchronous']} bounds of asynchronous inputs "
          f"left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
