#!/usr/bin/env python3
"""XOR two GDS files layer by layer and fail where a layer below V1 differs."""

import argparse
from collections import Counter
import os
import re
import sys

import klayout.db as db

# Layers that a metal-only change may touch: V1 and every metal and via above it, with their pin, label and net
# datatypes. Every other layer of either file is held to be equal.
UPPER_LAYERS = {21, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}


def layer_names(path):
    names = {}
    with open(path) as properties:
        text = properties.read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)@\d+</source>", text):
        layer, datatype = (int(part) for part in source.split("/"))
        names[(layer, datatype)] = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).strip()
    if not names:
        raise SystemExit(f"gds_compare: no layers read from {path}")
    technology = os.path.join(os.path.dirname(path), os.path.splitext(os.path.basename(path))[0] + ".lyt")
    if os.path.exists(technology):
        with open(technology) as settings:
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", settings.read()):
                names.setdefault((int(layer), int(datatype)), name)
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds_compare: {path} has {len(tops)} top cells, where one can be compared")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


def texts(top, index):
    return Counter((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="GDS as released")
    parser.add_argument("changed", help="GDS after the change")
    parser.add_argument("--layer-map", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp"))
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--tile-um", type=float, default=20.0)
    parser.add_argument("--report", help="file for the table as well")
    args = parser.parse_args()

    names = layer_names(args.layer_map)
    reference, reference_top, reference_layers = read(args.reference)
    changed, changed_top, changed_layers = read(args.changed)

    failures = []
    if reference_top.name != changed_top.name:
        failures.append(f"top cells differ: {reference_top.name} and {changed_top.name}")
    if reference.dbu != changed.dbu:
        failures.append(f"database units differ: {reference.dbu} and {changed.dbu}")
    only = sorted(set(reference_layers) ^ set(changed_layers))
    for key in only:
        where = args.reference if key in reference_layers else args.changed
        failures.append(f"layer {key[0]}/{key[1]} is only in {where}")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        print("gds_compare: the files cannot be compared")
        return 1

    # XOR of every layer in tiles over both top cells
    processor = db.TilingProcessor()
    processor.dbu = reference.dbu
    processor.tile_size(args.tile_um, args.tile_um)
    processor.threads = args.threads
    keys = sorted(reference_layers)
    results = {}
    for number, key in enumerate(keys):
        processor.input(f"a{number}", reference, reference_top.cell_index(), reference_layers[key])
        processor.input(f"b{number}", changed, changed_top.cell_index(), changed_layers[key])
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("gds_compare")

    lines = [f"{'layer':>8}  {'name':<20} {'shapes':>8} {'area um2':>12} {'texts':>6}  {'result'}"]
    differing = []
    for key in keys:
        region = results[key].merged()
        count = region.count()
        area = region.area() * reference.dbu * reference.dbu
        old_texts = texts(reference_top, reference_layers[key])
        new_texts = texts(changed_top, changed_layers[key])
        text_count = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
        count_all = count + text_count
        upper = key[0] in UPPER_LAYERS
        if count_all == 0:
            result = "equal"
        elif upper:
            result = "differs"
        else:
            result = "FAIL"
            differing.append(key)
        lines.append(f"{key[0]:>4}/{key[1]:<3}  {names.get(key, '(not in the layer map)'):<20} {count:>8} {area:>12.6f}"
                     f" {text_count:>6}  {result}")
        if count_all and not upper:
            for polygon in list(region.each())[:5]:
                box = polygon.bbox()
                lines.append(f"          first differences at ({box.left * reference.dbu:.3f}, {box.bottom * reference.dbu:.3f})"
                             f" to ({box.right * reference.dbu:.3f}, {box.top * reference.dbu:.3f}) um")
    lines.append(f"gds_compare: {len(keys)} layers, top cell {reference_top.name}; "
                 f"{len(differing)} layers below V1 differ: {' '.join(f'{k[0]}/{k[1]}' for k in differing) or 'none'}")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
