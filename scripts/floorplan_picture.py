#!/usr/bin/env python3
"""Floorplan picture of a placed or routed DEF, drawn as SVG for the README.

Macros are drawn with their names, standard cells as a density map coloured by the unit that owns most of the
registers in each bin, pins as ticks on their edge with the interface named beside it, and the M7 supply straps
faintly. Signal wiring is left out, so the picture stays readable at 640 pixels.
"""

import argparse
import collections
import re
import sys

WIDTH_PX = 640
MARGIN_PX = 52
TOP_PX = 40
BOTTOM_PX = 42
LEGEND_PX = 48
CHAR_PX = 0.6
BIN_UM = 2.16

SKIPPED_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")

MACRO_LABELS = [
    (re.compile(r"^u_bank(\d+)\."), "bank {}"),
    (re.compile(r"^u_lane_fifo(\d+)\."), "lane|FIFO|{}"),
    (re.compile(r"^u_desc_ram\."), "desc|RAM"),
    (re.compile(r"^u_link_ram\."), "link|RAM"),
]

# units in the order of the data flow
UNITS = [
    ("lane receive", re.compile(r"^u_lane_rx\d|^u_rx_reset\d|^u_lane_fifo\d"), "#8e6c3a"),
    ("deskew", re.compile(r"^u_deskew"), "#d08c2e"),
    ("framer, deframer", re.compile(r"^u_framer|^u_deframer"), "#b5b52a"),
    ("GMP and resize", re.compile(r"^u_gmp|^u_resize"), "#5aa04b"),
    ("GFP", re.compile(r"^u_gfp"), "#2f8f8a"),
    ("queue writer", re.compile(r"^u_queue_writer|^u_bank\d|^u_desc_ram|^u_link_ram"), "#3d6fc0"),
    ("queue reader", re.compile(r"^u_queue_reader"), "#7a55b8"),
    ("registers, ring", re.compile(r"^u_regs|^u_ring|^u_core_reset|^u_ring_reset"), "#b8487a"),
    ("pass-through", re.compile(r"^u_pass"), "#c0392b"),
]
UNOWNED_COLOUR = "#9a9a9a"
SPARE_CLUSTER = re.compile(r"^spare_(c\d+r\d+)_")

# interface on each group of pins
INTERFACES = [
    ("lanes", re.compile(r"^rx_")),
    ("pass-through in", re.compile(r"^pt_in_")),
    ("pass-through out", re.compile(r"^pt_out_")),
    ("packets", re.compile(r"^pkt_")),
    ("ring", re.compile(r"^ring_")),
    ("core clock, reset, test", re.compile(r"^(core_|test_mode|scan_en)")),
    ("scan", re.compile(r"^scan_(in|out)")),
]


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not (units and die and components and pins):
        raise ValueError("no UNITS, DIEAREA, COMPONENTS or PINS section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components.group(1), re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            raise ValueError(f"component {name} is not placed")
        cells.append((name, master, int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)))

    ports = []
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", pins.group(1), re.S | re.M):
        name, _, rest = match.groups()
        if "USE POWER" in rest or "USE GROUND" in rest:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        layer = re.search(r"\+ LAYER (\S+)", rest)
        if not place:
            raise ValueError(f"pin {name} is not placed")
        ports.append((name, int(place.group(1)) / scale, int(place.group(2)) / scale, layer.group(1) if layer else ""))

    straps = []
    if special:
        for entry in special.group(1).split(";"):
            net = re.match(r"\s*- (\S+)", entry)
            if not net or net.group(1) not in ("VDD", "VSS"):
                continue
            for segment in re.finditer(r"(?:ROUTED|NEW) M7 (\d+)[^()]*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", entry):
                width, x1, y1, x2, y2 = segment.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                straps.append((net.group(1), int(x1) / scale, int(y1) / scale, int(x2) / scale, int(y2) / scale))
    return die, cells, ports, straps


def unit_of(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if pattern.match(name):
            return index
    return None


def macro_label(name):
    for pattern, label in MACRO_LABELS:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    return name


def interface_of(name):
    for label, pattern in INTERFACES:
        if pattern.match(name):
            return label
    return "other"


def text(x, y, label, size, anchor="middle"):
    """Horizontal text only, because the SVG renderer at hand drops rotated text."""
    lines = label.split("|")
    first = y - (len(lines) - 1) * size * 0.55 + size * 0.35
    return [f'<text x="{x:.1f}" y="{first + index * size * 1.1:.1f}" font-size="{size}" text-anchor="{anchor}">'
            f'{line}</text>' for index, line in enumerate(lines)]


def draw(die, cells, ports, straps, sizes, title):
    llx, lly, urx, ury = die
    scale = (WIDTH_PX - 2 * MARGIN_PX) / (urx - llx)
    height_px = round((ury - lly) * scale) + TOP_PX + BOTTOM_PX + LEGEND_PX

    def x_of(x):
        return MARGIN_PX + (x - llx) * scale

    def y_of(y):
        return TOP_PX + (ury - y) * scale

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH_PX}" height="{height_px}" '
           f'font-family="DejaVu Sans">',
           f'<rect x="0" y="0" width="{WIDTH_PX}" height="{height_px}" fill="white"/>',
           f'<rect x="{x_of(llx):.1f}" y="{y_of(ury):.1f}" width="{(urx - llx) * scale:.1f}" '
           f'height="{(ury - lly) * scale:.1f}" fill="#f4f4f0" stroke="black" stroke-width="1"/>']

    # standard cells by bin
    density = collections.Counter()
    owners = collections.defaultdict(collections.Counter)
    macros = []
    for name, master, x, y, orient in cells:
        if master in sizes:
            macros.append((name, master, x, y, orient))
            continue
        if SKIPPED_MASTERS.match(master):
            continue
        key = (int((x - llx) / BIN_UM), int((y - lly) / BIN_UM))
        density[key] += 1
        unit = unit_of(name)
        if unit is not None:
            owners[key][unit] += 1
    if not density or not macros:
        raise ValueError("no standard cells or no macros placed")
    full = sorted(density.values())[int(0.95 * (len(density) - 1))]
    for (column, row), count in sorted(density.items()):
        colour = UNITS[owners[(column, row)].most_common(1)[0][0]][2] if owners[(column, row)] else UNOWNED_COLOUR
        opacity = 0.25 + 0.6 * min(1.0, count / full)
        out.append(f'<rect x="{x_of(llx + column * BIN_UM):.1f}" y="{y_of(lly + (row + 1) * BIN_UM):.1f}" '
                   f'width="{BIN_UM * scale + 0.3:.2f}" height="{BIN_UM * scale + 0.3:.2f}" fill="{colour}" '
                   f'fill-opacity="{opacity:.2f}"/>')

    # spare cell clusters
    clusters = collections.defaultdict(list)
    for name, master, x, y, orient in cells:
        match = SPARE_CLUSTER.match(name)
        if match:
            clusters[match.group(1)].append((x, y))
    for points in clusters.values():
        centre_x = sum(x for x, _ in points) / len(points)
        centre_y = sum(y for _, y in points) / len(points)
        out.append(f'<rect x="{x_of(centre_x) - 2.5:.1f}" y="{y_of(centre_y) - 2.5:.1f}" width="5" height="5" '
                   f'fill="white" stroke="black" stroke-width="1"/>')

    # supply straps, faint
    for net, x1, y1, x2, y2 in straps:
        colour = "#e8b4b4" if net == "VDD" else "#b4c0e8"
        out.append(f'<rect x="{x_of(min(x1, x2)) - 0.4:.1f}" y="{y_of(max(y1, y2)) - 0.4:.1f}" '
                   f'width="{abs(x2 - x1) * scale + 0.8:.1f}" height="{abs(y2 - y1) * scale + 0.8:.1f}" '
                   f'fill="{colour}" fill-opacity="0.45"/>')

    # macros
    for name, master, x, y, orient in macros:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, top = x_of(x), y_of(y + height)
        out.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{width * scale:.1f}" height="{height * scale:.1f}" '
                   f'fill="#e2e2e2" stroke="#303030" stroke-width="1"/>')
        out += text(left + width * scale / 2, top + height * scale / 2, macro_label(name), 10)

    # pins by edge
    edges = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, x, y, layer in ports:
        distances = {"west": x - llx, "east": urx - x, "south": y - lly, "north": ury - y}
        edge = min(distances, key=distances.get)
        edges[edge][interface_of(name)].append((x, y))
        tick = 5
        if edge in ("west", "east"):
            x0 = x_of(llx) - tick if edge == "west" else x_of(urx)
            out.append(f'<line x1="{x0:.1f}" y1="{y_of(y):.1f}" x2="{x0 + tick:.1f}" y2="{y_of(y):.1f}" '
                       f'stroke="black" stroke-width="0.6"/>')
        else:
            y0 = y_of(ury) - tick if edge == "north" else y_of(lly)
            out.append(f'<line x1="{x_of(x):.1f}" y1="{y0:.1f}" x2="{x_of(x):.1f}" y2="{y0 + tick:.1f}" '
                       f'stroke="black" stroke-width="0.6"/>')
    for edge, groups in edges.items():
        if edge in ("west", "east"):
            for label, points in groups.items():
                middle = sum(y for _, y in points) / len(points)
                x = x_of(llx) - 7 if edge == "west" else x_of(urx) + 7
                out += text(x, y_of(middle), label.replace(" ", "|"), 10, "end" if edge == "west" else "start")
        else:
            ranked = sorted(groups.items(), key=lambda item: -len(item[1]))
            lines = [(ranked[0][0], ranked[0][1])]
            if len(ranked) > 1:
                rest = [point for _, points in ranked[1:] for point in points]
                lines.append((", ".join(label for label, _ in ranked[1:]) + " (centre)", rest))
            for line, (label, points) in enumerate(lines):
                middle = x_of(sum(x for x, _ in points) / len(points))
                y = y_of(ury) - 12 - 12 * line if edge == "north" else y_of(lly) + 14 + 12 * line
                out += text(middle, y, label, 10)

    # legend
    top = y_of(lly) + BOTTOM_PX
    entries = UNITS + [("other logic", None, UNOWNED_COLOUR)] + ([("spare cells", None, None)] if clusters else [])
    for index, (label, _, colour) in enumerate(entries):
        row, column = divmod(index, 5)
        left = 12 + column * 124
        if colour is None:
            out.append(f'<rect x="{left + 2}" y="{top + row * 15 + 2:.1f}" width="6" height="6" fill="white" '
                       f'stroke="black" stroke-width="1"/>')
        else:
            out.append(f'<rect x="{left}" y="{top + row * 15:.1f}" width="10" height="10" fill="{colour}"/>')
        out.append(f'<text x="{left + 14}" y="{top + row * 15 + 9:.1f}" font-size="10">{label}</text>')
    out.append(f'<text x="12" y="14" font-size="11">{title}</text>')
    out.append("</svg>")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF of each macro")
    parser.add_argument("--title", default="")
    parser.add_argument("-o", "--output", required=True, help="SVG file")
    args = parser.parse_args()

    try:
        sizes = read_macro_sizes(args.lef)
        if not sizes:
            raise ValueError("no macro sizes in the LEF files given")
        die, cells, ports, straps = read_def(args.def_file)
        svg = draw(die, cells, ports, straps, sizes, args.title)
    except (OSError, ValueError) as error:
        print(f"floorplan_picture: {error}")
        return 1
    with open(args.output, "w") as handle:
        handle.write(svg)
    return 0


if __name__ == "__main__":
    sys.exit(main())
