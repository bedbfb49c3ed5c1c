#!/usr/bin/env python3
"""Copy a DEF with one component moved by a distance in x, as a layout whose boundary buffer left its pin."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_in")
parser.add_argument("def_out")
parser.add_argument("--component", required=True)
parser.add_argument("--dx-um", type=float, default=40.0)
args = parser.parse_args()

text = open(args.def_in).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pattern = re.compile(r"^(\s*- " + re.escape(args.component) + r" \S+ .*?\+ \w+ \( )(-?\d+)( -?\d+ \))", re.M)
text, count = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) + round(args.dx_um * units))
                           + match.group(3), text, count=1)
if count != 1:
    sys.exit(f"move_port_buffer: no component {args.component}")
open(args.def_out, "w").write(text)
