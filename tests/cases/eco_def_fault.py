#!/usr/bin/env python3
"""Copy a routed DEF with one fault written in: a held net's M3 segment moved a track, or a placed cell moved a site."""

import argparse
import re
import sys

TRACK = 36
SITE = 54
SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) M3 \( )(\d+)( \d+ \) \( \* \d+ \).*)$")
PLACED = re.compile(r"^(\s*- (\S+) \S+ \+ PLACED \( )(\d+)( \d+ \) \S+ ;.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--fault", choices=("wire", "cell"), required=True)
    parser.add_argument("--touched", required=True, help="nets that the ECO may change, which the fault avoids")
    args = parser.parse_args()

    with open(args.touched) as names:
        touched = {line.strip() for line in names if line.strip()}
    section = None
    net = None
    done = None
    with open(args.source) as source, open(args.copy, "w") as copy:
        for line in source:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS", "END"):
                section = words[0] if words[0] != "END" else None
            elif section == "NETS" and words[:1] == ["-"]:
                net = words[1]
            if done is None and args.fault == "wire" and section == "NETS" and net not in touched:
                match = SEGMENT.match(line.rstrip("\n"))
                if match:
                    line = f"{match.group(1)}{int(match.group(2)) + TRACK}{match.group(3)}\n"
                    done = f"net {net}: an M3 segment moved {TRACK} units east"
            if done is None and args.fault == "cell" and section == "COMPONENTS":
                match = PLACED.match(line.rstrip("\n"))
                if match:
                    line = f"{match.group(1)}{int(match.group(3)) + SITE}{match.group(4)}\n"
                    done = f"cell {match.group(2)} moved {SITE} units east"
            copy.write(line)
    if done is None:
        print(f"eco_def_fault: no place for a {args.fault} fault in {args.source}")
        return 1
    print(f"eco_def_fault: {done}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
