#!/usr/bin/env python3
"""Writes a copy of a netlist without one spare cell of the named kind, for the spare cell check to refuse."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--kind", required=True, help="cell kind in the spare's name, such as aoi22x1")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    statement = re.compile(r"^ *\w+ (spare_c\d\dr\d_" + re.escape(args.kind) + r"_\d+) \(.*?\);\n", re.S | re.M)
    found = sorted(statement.finditer(text), key=lambda match: match.group(1))
    if not found:
        raise SystemExit(f"{args.netlist}: no spare {args.kind}")
    removed = found[0]
    Path(args.copy).write_text(text[:removed.start()] + text[removed.end():])
    print(removed.group(1))


if __name__ == "__main__":
    sys.exit(main())
