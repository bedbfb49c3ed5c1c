#!/usr/bin/env python3
"""Copy the scratch route's wires.tcl with the last path of its longest net left out, which opens that net."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()

    # Each line is a Tcl command 'dict set routed NET OPS', which tclsh rewrites with the last path dropped.
    with open(args.source) as source:
        lines = source.read().splitlines()
    if not lines:
        print(f"eco_wires_cut: {args.source} routes no net")
        return 1
    longest = max(range(len(lines)), key=lambda index: len(lines[index]))
    line = lines[longest]
    head, separator, tail = line.rpartition("{path ")
    if not separator:
        print(f"eco_wires_cut: no path in the longest line of {args.source}")
        return 1
    lines[longest] = head.rstrip() + "}"
    with open(args.copy, "w") as copy:
        copy.write("\n".join(lines) + "\n")
    print(f"eco_wires_cut: {line.split()[3]}: last path left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
