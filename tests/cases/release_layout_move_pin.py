#!/usr/bin/env python3
"""Copy a routed DEF and its abstract with one edge pin moved along its edge by one routing track of its layer."""

import argparse
import re
import sys
from decimal import Decimal

# routing tracks of the pin layers: the axis a pin moves along, pitch and offset in um
TRACKS = {"M4": ("y", Decimal("0.048"), Decimal("0.012")), "M5": ("x", Decimal("0.048"), Decimal("0.012"))}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--pin", required=True)
parser.add_argument("--def", dest="def_in", required=True)
parser.add_argument("--lef", dest="lef_in", required=True)
parser.add_argument("--def-out", required=True)
parser.add_argument("--lef-out", required=True)
args = parser.parse_args()

# abstract
lef = open(args.lef_in).read()
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", lef, re.M)
block = re.search(r"^  PIN " + re.escape(args.pin) + r"\n(.*?)^  END " + re.escape(args.pin) + r"\n", lef, re.M | re.S)
if not size or not block:
    sys.exit(f"release_layout_move_pin: no SIZE or no pin {args.pin} in {args.lef_in}")
layers = re.findall(r"^\s*LAYER (\S+) ;", block.group(1), re.M)
rects = re.findall(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)$", block.group(1), re.M)
if len(layers) != 1 or len(rects) != 1 or layers[0] not in TRACKS:
    sys.exit(f"release_layout_move_pin: pin {args.pin} must have one rectangle on one of {', '.join(TRACKS)}")
layer = layers[0]
axis, pitch, offset = TRACKS[layer]
width, height = Decimal(size.group(1)), Decimal(size.group(2))
x0, y0, x1, y1 = (Decimal(value) for value in rects[0][1:5])

# The pin must lie on the edge that its layer's tracks cross, and it moves to the next track along that edge.
edge = {"x": y0 == 0 or y1 == height, "y": x0 == 0 or x1 == width}[axis]
if not edge:
    sys.exit(f"release_layout_move_pin: pin {args.pin} on {layer} is not on an edge that moves in {axis}")
low, high, limit = (x0, x1, width) if axis == "x" else (y0, y1, height)
step = pitch if high + pitch <= limit else -pitch
centre = (low + high) / 2 + step
if (centre - offset) % pitch:
    sys.exit(f"release_layout_move_pin: pin {args.pin} moved to {centre} um, which is off the {layer} tracks")
moved = [x0 + step, y0, x1 + step, y1] if axis == "x" else [x0, y0 + step, x1, y1 + step]
moved = [f"{value.normalize():f}" for value in moved]
rect = rects[0][0] + " ".join(moved) + rects[0][5]
start, end = block.span(1)
body = re.sub(r"^\s*RECT\s+.*;$", lambda match: rect, block.group(1), flags=re.M)
open(args.lef_out, "w").write(lef[:start] + body + lef[end:])

# routed DEF
text = open(args.def_in).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
pattern = re.compile(r"^(\s*- " + re.escape(args.pin) + r" \+ NET .*?\+ LAYER (\S+) .*?\+ (?:FIXED|PLACED) \( )"
                     r"(-?\d+) (-?\d+)( \) \w+ ;)", re.M | re.S)
found = pattern.search(text)
if not found or found.group(2) != layer:
    sys.exit(f"release_layout_move_pin: no pin {args.pin} on {layer} in {args.def_in}")
x, y = int(found.group(3)), int(found.group(4))
if axis == "x":
    x += int(step * units)
else:
    y += int(step * units)
open(args.def_out, "w").write(text[:found.start(3)] + f"{x} {y}" + text[found.end(4):])
print(f"pin {args.pin} on {layer} moved by {step} um in {axis}: abstract rectangle {' '.join(moved)}, "
      f"DEF point ({x} {y})")
