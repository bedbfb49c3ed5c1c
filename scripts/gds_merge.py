#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the ASAP7 cell layouts merged in."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db

# The SRAM views of the platform come without a layout, so their cells stay empty and are read as black boxes.
EMPTY_ALLOWED = re.compile(r"^(fakeram|fakeregfile)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout/asap7.lyt"))
    options = technology.load_layout_options
    lef_dir = os.path.join(args.platform, "lef")
    options.lefdef_config.lef_files = (
        [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
        + sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
        + [os.path.join(lef_dir, name + ".lef") for name in ("fakeregfile_64x64", "fakeram_256x128", "fakeram7_256x32")])

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1:
        print(f"gds_merge: {args.def_file} gives {len(tops)} top cells")
        return 1
    top = tops[0]

    # The cells hold their LEF abstracts after the DEF is read. These are cleared and filled from the cell GDS, while
    # the vias that the DEF made stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in sorted(glob.glob(os.path.join(args.platform, "gds/asap7sc7p5t_28_*_220121a.gds"))):
        layout.read(path)

    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA"):
            if EMPTY_ALLOWED.match(cell.name):
                print(f"gds_merge: {cell.name} has no layout and is left as a black box")
            else:
                empty.append(cell.name)
    if empty:
        print(f"gds_merge: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}")
        return 1

    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds_merge: wrote {args.out}, top cell {top.name}, {len(list(top.each_child_cell()))} child cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
