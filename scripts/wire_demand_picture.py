#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import zlib

import klayout.db as kdb
import klayout.lay as klay

BAND = (120, 0, 220, 40)
WINDOW_UM = 10
SCALE_TOP = 80.0
SCALE_STEP = 10.0
MAP_SHIFT = -45.0
WIDTH_PX = 640
TEXT_UM = 1.4
COLUMNS = ("x_um", "y_um", "open_area_um2", "cell_area_um2", "signal_pins", "rudy_um")

CELL_COLOURS = {
    "other": (0xc8c8d0, 0x9090a0),
    "term": (0xff9a30, 0xc06010),
    "macro": (0x808088, 0x505058),
}
PEAK_COLOUR = 0x0000ff
DEEP_RED = 0x900000


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        raise ValueError("no cell sizes in the LEF files given")
    return sizes


def read_components(path, sizes):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise ValueError(f"{path}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    cells = []
    for entry in section.group(1).split(";")[:-1]:
        match = pattern.search(entry)
        if not match:
            raise ValueError(f"{path}: component not placed: {' '.join(entry.split())[:80]}")
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            raise ValueError(f"{path}: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / scale, int(y) / scale
        cells.append((name.replace("\\", ""), master, (x, y, x + width, y + height)))
    if not cells:
        raise ValueError(f"{path}: no components")
    return cells


def read_bins(path):
    bins = {}
    with open(path) as table:
        reader = csv.DictReader(table)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise ValueError(f"{path}: no column {', '.join(missing)}")
        for row in reader:
            bins[int(row["x_um"]), int(row["y_um"])] = {column: float(row[column]) for column in COLUMNS[2:]}
    if not bins:
        raise ValueError(f"{path}: no bins")
    return bins


# Only windows of whole bins count, inside the core and clear of macros, so each is exactly 100 um2.
def peak_window(bins):
    x0, y0, x1, y1 = BAND
    best = None
    for x in range(x0, x1 - WINDOW_UM + 1):
        for y in range(y0, y1 - WINDOW_UM + 1):
            window = [bins.get((x + i, y + j)) for i in range(WINDOW_UM) for j in range(WINDOW_UM)]
            if any(cell is None or cell["open_area_um2"] < 0.999 for cell in window):
                continue
            demand = sum(cell["rudy_um"] for cell in window) / WINDOW_UM ** 2
            if best is None or demand > best[0]:
                best = (demand, x, y)
    if best is None:
        raise ValueError(f"no whole {WINDOW_UM} um window in the band")
    return best


def layer_node(view, source, fill, frame, pattern=0, width=1):
    node = klay.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


def draw(cells, term, bins, peak, average, output):
    x0, y0, x1, y1 = BAND
    levels = int(SCALE_TOP / SCALE_STEP) + 1
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("band")
    names = list(CELL_COLOURS) + ["peak", "text"] + [f"demand{level}" for level in range(levels)]
    layers = {name: layout.layer(number, 0) for number, name in enumerate(names, start=1)}

    # cells
    drawn = 0
    for name, master, (cx0, cy0, cx1, cy1) in cells:
        if cx1 <= x0 or cx0 >= x1 or cy1 <= y0 or cy0 >= y1:
            continue
        if name in term:
            kind = "term"
            drawn += 1
        elif cx1 - cx0 > 5 and cy1 - cy0 > 5:
            kind = "macro"
        else:
            kind = "other"
        box = kdb.DBox(max(cx0, x0), max(cy0, y0), min(cx1, x1), min(cy1, y1))
        top.shapes(layers[kind]).insert(box)

    # wire demand map
    for (x, y), cell in bins.items():
        if x0 <= x < x1 and y0 <= y < y1:
            level = min(levels - 1, int(cell["rudy_um"] / SCALE_STEP))
            top.shapes(layers[f"demand{level}"]).insert(kdb.DBox(x, y + MAP_SHIFT, x + 1, y + 1 + MAP_SHIFT))

    demand, peak_x, peak_y = peak
    for shift in (0, MAP_SHIFT):
        top.shapes(layers["peak"]).insert(kdb.DBox(peak_x, peak_y + shift, peak_x + WINDOW_UM, peak_y + WINDOW_UM + shift))
    texts = [
        (f"peak {WINDOW_UM} um window {demand:.1f} um/um2 at ({peak_x}..{peak_x + WINDOW_UM}, "
         f"{peak_y}..{peak_y + WINDOW_UM}) um, block {average:.1f} um/um2", y1 + 3.6),
        (f"CRC data term orange ({len(term)} cells), other cells grey", y1 + 0.6),
        (f"wire demand (RUDY), 1 um bins, white 0 to red {SCALE_TOP:.0f} um/um2, dark red above", y1 + MAP_SHIFT + 0.6),
    ]
    for text, y in texts:
        top.shapes(layers["text"]).insert(kdb.DText(text, kdb.DTrans(x0, y)))

    view = klay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    # The map goes first, so the peak window is drawn over it.
    for level in range(levels):
        shade = min(1.0, level / (levels - 2))
        colour = (255 << 16) | (int(255 * (1 - shade)) << 8) | int(255 * (1 - shade))
        if level == levels - 1:
            colour = DEEP_RED
        layer_node(view, f"{layout.get_info(layers[f'demand{level}']).layer}/0", colour, colour)
    for kind, (fill, frame) in CELL_COLOURS.items():
        layer_node(view, f"{layout.get_info(layers[kind]).layer}/0", fill, frame)
    layer_node(view, f"{layout.get_info(layers['peak']).layer}/0", PEAK_COLOUR, PEAK_COLOUR, pattern=1, width=2)
    layer_node(view, f"{layout.get_info(layers['text']).layer}/0", 0, 0, pattern=1)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("default-text-size", str(TEXT_UM))
    view.set_config("text-color", "#000000")
    frame = kdb.DBox(x0 - 1, y0 + MAP_SHIFT - 1, x1 + 1, y1 + 3.6 + 2 * TEXT_UM)
    height = round(WIDTH_PX * frame.height() / frame.width())
    view.save_image_with_options(output, WIDTH_PX, height, 0, 0, 0, frame, False)
    return drawn


def add_comment(path, text):
    data = open(path, "rb").read()
    end = data.rindex(b"IEND") - 4
    body = b"tEXtComment\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    with open(path, "wb") as handle:
        handle.write(data[:end] + chunk + data[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--bins", required=True, help="bins.csv of flow/wire_demand.tcl")
    parser.add_argument("--cells", required=True, help="crc_term_cells.txt of flow/wire_demand.tcl")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells and macros")
    parser.add_argument("--comment", default="", help="text chunk of the PNG")
    parser.add_argument("-o", "--output", required=True, help="PNG file")
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        cells = read_components(args.def_file, sizes)
        bins = read_bins(args.bins)
        term = {line.strip() for line in open(args.cells) if line.strip()}
        if not term:
            raise ValueError(f"{args.cells}: no cells")
        unknown = term - {name for name, _, _ in cells}
        if unknown:
            raise ValueError(f"{len(unknown)} CRC data term cells not in the DEF, first {sorted(unknown)[0]}")
        peak = peak_window(bins)
        average = sum(cell["rudy_um"] for cell in bins.values()) / sum(cell["open_area_um2"] for cell in bins.values())
        drawn = draw(cells, term, bins, peak, average, args.output)
        if args.comment:
            add_comment(args.output, args.comment)
    except (OSError, ValueError) as error:
        print(f"wire_demand_picture: {error}")
        return 1

    demand, x, y = peak
    print(f"wire_demand_picture: {len(term)} CRC data term cells, {drawn} of them in the band")
    print(f"wire_demand_picture: peak {WINDOW_UM} um window {demand:.1f} um/um2 at ({x}, {y}) - "
          f"({x + WINDOW_UM}, {y + WINDOW_UM}) um, block average {average:.1f} um/um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
