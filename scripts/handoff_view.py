#!/usr/bin/env python3
"""Copy a view into the hand-off folder with a header that says how it was made."""

import argparse
import re
import sys

COMMENTS = {"lef": ("# ", ""), "liberty": ("/* ", " */"), "text": ("# ", "")}
RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def dbu(text, units):
    return round(float(text) * units)


def microns(value, units):
    text = f"{value / units:.6f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def subtract(box, holes):
    """The parts of box outside every hole, as few rectangles, from the bottom up."""
    x_cuts = sorted({box[0], box[2]} | {x for hole in holes for x in (hole[0], hole[2]) if box[0] < x < box[2]})
    y_cuts = sorted({box[1], box[3]} | {y for hole in holes for y in (hole[1], hole[3]) if box[1] < y < box[3]})
    rows = []
    for bottom, top in zip(y_cuts, y_cuts[1:]):
        runs = []
        for left, right in zip(x_cuts, x_cuts[1:]):
            covered = any(h[0] <= left and right <= h[2] and h[1] <= bottom and top <= h[3] for h in holes)
            if covered:
                continue
            if runs and runs[-1][1] == left:
                runs[-1][1] = right
            else:
                runs.append([left, right])
        rows.append((bottom, top, runs))

    rectangles = []
    open_runs = {}
    for bottom, top, runs in rows:
        spans = {tuple(run) for run in runs}
        for span in list(open_runs):
            if span not in spans:
                rectangles.append((span[0], open_runs.pop(span), span[1], bottom))
        for span in spans:
            open_runs.setdefault(span, bottom)
    for span, bottom in open_runs.items():
        rectangles.append((span[0], bottom, span[1], rows[-1][1]))
    return sorted(rectangles, key=lambda r: (r[1], r[0]))


# The writer obstructs the whole supply layer, the supply pins included.
def open_supply_pins(lines, layer, spacing_um):
    units = 1000
    for line in lines:
        match = re.match(r"^\s*DATABASE MICRONS (\d+)\s*;", line)
        if match:
            units = int(match.group(1))
    spacing = round(spacing_um * units)

    # supply pin shapes on the layer
    holes = []
    in_supply = False
    current_layer = None
    for line in lines:
        stripped = line.strip()
        if stripped.startswith(("PIN ", "END ")) or stripped == "OBS":
            in_supply = False
            current_layer = None
        elif stripped in ("USE POWER ;", "USE GROUND ;"):
            in_supply = True
        elif stripped.startswith("LAYER "):
            current_layer = stripped.split()[1]
        elif in_supply and current_layer == layer:
            match = RECT.match(line)
            if match:
                x1, y1, x2, y2 = (dbu(value, units) for value in match.groups()[1:])
                holes.append((x1 - spacing, y1 - spacing, x2 + spacing, y2 + spacing))
    if not holes:
        raise SystemExit(f"no supply pin on {layer}")

    # obstructions on the layer
    result = []
    in_obstruction = False
    current_layer = None
    opened = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obstruction = True
        elif in_obstruction and stripped == "END":
            in_obstruction = False
        elif in_obstruction and stripped.startswith("LAYER "):
            current_layer = stripped.split()[1]
        elif in_obstruction and current_layer == layer:
            match = RECT.match(line)
            if match:
                indent = match.group(1)
                box = tuple(dbu(value, units) for value in match.groups()[1:])
                for rectangle in subtract(box, holes):
                    result.append(f"{indent}RECT  " + " ".join(microns(v, units) for v in rectangle) + " ;")
                opened += 1
                continue
        result.append(line)
    if not opened:
        raise SystemExit(f"no obstruction on {layer}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=sorted(COMMENTS))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--header", required=True, help="what the file is and what makes it")
    parser.add_argument("--supply-layer", help="LEF: the layer of the supply pins")
    parser.add_argument("--supply-spacing", type=float, help="LEF: the spacing kept around them, in microns")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.read().splitlines()
    # The writer's stamp names the build of the tool, which can change while the view does not.
    if lines and "generated-by:" in lines[0]:
        lines = lines[1:]
    if not lines:
        raise SystemExit(f"{arguments.source}: empty")

    if arguments.kind == "lef":
        if not arguments.supply_layer or arguments.supply_spacing is None:
            raise SystemExit("a LEF needs --supply-layer and --supply-spacing")
        lines = open_supply_pins(lines, arguments.supply_layer, arguments.supply_spacing)

    start, end = COMMENTS[arguments.kind]
    with open(arguments.target, "w") as handle:
        handle.write(f"{start}{arguments.header}{end}\n")
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
