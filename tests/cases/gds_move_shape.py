#!/usr/bin/env python3
"""Copy a GDS with one shape of one layer moved in a single placed cell of the top."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--layer", default="19/0", help="layer/datatype of the shape, M1 by default")
    parser.add_argument("--dx-um", type=float, default=0.036)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cells()[0]
    number, datatype = (int(part) for part in args.layer.split("/"))
    layer = layout.find_layer(number, datatype)
    if layer is None:
        print(f"gds_move_shape: no layer {args.layer} in {args.source}")
        return 1

    # The first standard cell placement whose cell draws on the layer gets a private copy of that cell, so that the shape moves in
    # that one place and the rest of the layout keeps the cell as it was.
    for instance in top.each_inst():
        cell = instance.cell
        if instance.is_regular_array() or cell.name.startswith("VIA") or cell.shapes(layer).is_empty():
            continue
        variant = layout.cell(layout.add_cell(cell.name + "_MOVED"))
        variant.copy_tree(cell)
        shape = next(iter(variant.shapes(layer).each()))
        before = shape.bbox()
        shape.transform(db.Trans(int(round(args.dx_um / layout.dbu)), 0))
        instance.cell_index = variant.cell_index()
        origin = instance.trans.disp
        print(f"gds_move_shape: {cell.name} at ({origin.x * layout.dbu:.3f}, {origin.y * layout.dbu:.3f}) um: "
              f"shape {before} on {args.layer} moved by {args.dx_um} um")
        layout.update()
        layout.write(args.copy)
        return 0
    print(f"gds_move_shape: no placed cell of {top.name} draws on {args.layer}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
