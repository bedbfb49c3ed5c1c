#!/usr/bin/env python3
"""Constraints of the trial top from the block's hand-off constraints, one set for each instance."""

import argparse
import re
import sys

OBJECTS = ("get_ports", "get_clocks", "get_pins", "get_cells", "get_nets", "get_lib_cells", "all_clocks", "all_inputs",
           "all_outputs")
REFERENCE = re.compile(r"^\[get_pins (.+)\]$")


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
    """{clock: (clock port, reference pin, early, late)}, the reference arrival counted from the block's clock pin."""
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            clock, port, pin, early, late = line.rstrip("\n").split("\t")
            arrivals[clock] = (port, pin, float(early), float(late))
    if not arrivals:
        raise SystemExit(f"{path}: no reference arrivals")
    return arrivals


def prefixed(patterns, prefix):
    names = unbrace(patterns).split()
    text = " ".join(f"{prefix}_{name}" for name in names)
    return "{" + text + "}" if len(names) > 1 or "[" in text else text


def object_queries(line):
    """(start, end, command, argument) of each bracketed object query in the line."""
    queries = []
    index = 0
    while True:
        start = line.find("[", index)
        if start < 0:
            return queries
        depth = 0
        for end in range(start, len(line)):
            depth += {"[": 1, "{": 1, "]": -1, "}": -1}.get(line[end], 0)
            if depth == 0:
                break
        else:
            raise ValueError(f"unbalanced brackets in: {line}")
        inner = line[start + 1:end].split(None, 1)
        if inner and inner[0] in OBJECTS:
            queries.append((start, end + 1, inner[0], inner[1] if len(inner) > 1 else ""))
            index = end + 1
        else:
            index = start + 1


def rename_objects(line, prefix):
    """The line with its ports and clocks renamed for one instance."""
    line = re.sub(r"(-clock|-name) (\w+)", lambda match: f"{match.group(1)} {prefix}_{match.group(2)}", line)
    for start, end, kind, argument in reversed(object_queries(line)):
        if kind in ("get_ports", "get_clocks"):
            line = line[:start] + f"[{kind} {prefixed(argument, prefix)}]" + line[end:]
    return line


class Translator:
    def __init__(self, arrivals, hold_margins):
        self.arrivals = arrivals
        self.hold_margins = hold_margins
        self.counts = {"global": 0, "instance": 0, "budget": 0, "inner": 0, "margin": 0}

    def kind(self, command):
        """global (written once), instance (once for each instance) or inner (left out)."""
        objects = [query[2] for query in object_queries(" ".join(command))]
        if any(kind in ("get_pins", "get_cells", "get_nets", "get_lib_cells") for kind in objects) \
                and "-reference_pin" not in command:
            return "inner"
        if any(kind in ("get_ports", "get_clocks") for kind in objects) or command[0] == "create_clock":
            return "instance"
        return "global"

    def budget(self, command, prefix):
        at = command.index("-reference_pin")
        match = REFERENCE.match(command[at + 1])
        clock = command[command.index("-clock") + 1]
        if not match or clock not in self.arrivals:
            raise SystemExit(f"no reference arrival for: {' '.join(command)}")
        port, pin, early, late = self.arrivals[clock]
        if unbrace(match.group(1)) != pin:
            raise SystemExit(f"reference pin {match.group(1)} of {clock} is not the one measured ({pin})")
        side = "-max" if "-max" in command else "-min" if "-min" in command else None
        if side is None:
            raise SystemExit(f"a reference pin needs -max or -min apart: {' '.join(command)}")

        # The budget counts from the reference register, which the top reaches only through the block's clock pin, so
        # the register's arrival behind that pin is added: late for -max, early for -min, taken off for outputs.
        shift = late if side == "-max" else early
        if command[0] == "set_output_delay":
            shift = -shift
        value_at = command.index(side) + 1
        value = float(command[value_at]) + shift
        target = command[-1]
        if command[0] == "set_input_delay" and side == "-min":
            for pattern, margin in self.hold_margins:
                if any(re.fullmatch(pattern, name) for name in unbrace(object_queries(target)[0][3]).split()):
                    value -= margin
                    self.counts["margin"] += 1
        command = list(command)
        command[value_at] = f"{value:.3f}"
        command[at + 1] = f"[get_pins u_{prefix}/{port}]"
        self.counts["budget"] += 1
        return command

    def lines(self, line, prefixes):
        command = words(line)
        kind = self.kind(command)
        self.counts[kind] += 1
        if kind == "inner":
            return []
        if kind == "global":
            return [line]
        result = []
        for prefix in prefixes:
            if "-reference_pin" in command:
                renamed = rename_objects(" ".join(self.budget(command, prefix)), prefix)
            else:
                renamed = rename_objects(line, prefix)
            result.append(renamed)
        return result


KNOWN = {"set_units", "create_clock", "set_clock_uncertainty", "set_case_analysis", "set_driving_cell", "set_load",
         "set_timing_derate", "set_input_delay", "set_output_delay", "set_max_delay", "set_false_path",
         "set_propagated_clock"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the hand-off constraints of one mode and corner")
    parser.add_argument("--arrivals", required=True, help="reference arrivals behind the block's clock pins")
    parser.add_argument("--instances", nargs="+", required=True, help="port prefix of each instance, u_PREFIX")
    parser.add_argument("--hold-margin", nargs=2, action="append", default=[], metavar=("PORTS", "PS"),
                        help="extra hold margin on the inputs whose port pattern matches, a regular expression")
    parser.add_argument("--header", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    translator = Translator(read_arrivals(arguments.arrivals),
                            [(pattern, float(value)) for pattern, value in arguments.hold_margin])
    out = [f"# {arguments.header}"]
    leading = True
    with open(arguments.sdc) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.lstrip().startswith("#"):
                if not leading:
                    out.append(line)
                continue
            leading = False
            if not line.strip():
                out.append(line)
                continue
            name = line.split()[0]
            if name not in KNOWN:
                raise SystemExit(f"{arguments.sdc} line {number}: {name} is not understood")
            out.extend(translator.lines(line, arguments.instances))

    counts = translator.counts
    if not counts["budget"]:
        raise SystemExit(f"{arguments.sdc}: no port budget with a reference pin")
    if arguments.hold_margin and not counts["margin"]:
        raise SystemExit("no input budget matched the hold margin's ports")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"top_constraints: {counts['budget']} budgets moved to the block's clock pins for each of "
          f"{len(arguments.instances)} instances, {counts['margin']} with the hold margin, {counts['instance']} "
          f"commands for each instance, {counts['global']} for the top, {counts['inner']} on inner objects left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
