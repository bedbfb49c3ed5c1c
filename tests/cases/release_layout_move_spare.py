#!/usr/bin/env python3
"""Copy a routed DEF with one spare cell moved west."""

import argparse
import re
import sys
from decimal import Decimal

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--cell", required=True)
parser.add_argument("--west", type=Decimal, required=True, help="distance in um")
parser.add_argument("--def", dest="def_in", required=True)
parser.add_argument("--def-out", required=True)
args = parser.parse_args()

text = open(args.def_in).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
pattern = re.compile(r"^\s*- " + re.escape(args.cell) + r" \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
found = pattern.search(text)
if not found:
    sys.exit(f"release_layout_move_spare: no placed cell {args.cell} in {args.def_in}")
x = int(found.group(1)) - int(args.west * units)
open(args.def_out, "w").write(text[:found.start(1)] + str(x) + text[found.end(1):])
print(f"spare cell {args.cell} moved {args.west} um west: x {found.group(1)} -> {x}")
