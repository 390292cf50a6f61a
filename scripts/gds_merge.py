#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the standard cells placed as instances of the kit's layouts."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--black-box", action="append", default=[], help="a macro streamed without layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # the reader takes a relative LEF path from the DEF's folder, so every path is made absolute here
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    # cells come from their own layouts, not from their LEF outlines
    cell_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
    config.macro_resolution_mode = 2
    config.macro_layouts = cell_layouts

    layout = db.Layout()
    layout.read(args.def_file, options)

    missing = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell() and cell.name not in args.black_box)
    if missing:
        print(f"gds: {len(missing)} cells have no layout: {' '.join(missing[:20])}", file=sys.stderr)
        return 1

    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"gds: expected one top cell, found {[cell.name for cell in tops]}", file=sys.stderr)
        return 1

    # no time stamps, so that the same layout always gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: {tops[0].name} with {layout.cells()} cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
