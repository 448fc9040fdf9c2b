#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds.py  streams the final DEF to GDS with the cells' layouts
# -----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="technology of the kit, for its layer map")
    parser.add_argument("--setup", help="generated set-up, whose LEF files are read")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def setup_lefs(path):
    text = open(path).read()
    values = {}
    for name in ("tech_lef", "cell_lefs", "macro_lefs"):
        match = re.search(rf"^set {name}\s+(\{{[^}}]*\}}|\S+)", text, re.M)
        if not match:
            sys.exit(f"gds: no {name} in {path}")
        values[name] = match.group(1).strip("{}").split()
    return values["tech_lef"] + values["cell_lefs"] + values["macro_lefs"]


def reader_options(lyt, lef_files):
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # LEF paths are given whole: the kit's own list counts from the DEF's
    # folder, and a DEF elsewhere would lose its vias with only a warning.
    config.lef_files = lef_files
    config.read_lef_with_def = False
    # Every macro becomes a placeholder, filled by the cell GDS read after it.
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    return options


def main():
    arguments = parse_arguments()
    lef_files = (setup_lefs(arguments.setup) if arguments.setup else []) + arguments.lef
    layout = db.Layout()
    layout.read(arguments.def_file, reader_options(arguments.lyt, lef_files))
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")

    placed = {layout.cell(index).name for index in top.each_child_cell()}
    for path in arguments.gds:
        layout.read(path)

    # Libraries bring every cell they have; those the design doesn't place go.
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.cell(index).prune_cell()

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = []
    empty = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if not cell.is_ghost_cell():
            continue
        if allowed and allowed.fullmatch(name):
            cell.ghost_cell = False
            empty.append(name)
        else:
            missing.append(name)
    if missing:
        sys.exit(f"gds: no layout for {', '.join(missing)}")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)

    print(f"gds: {arguments.out} with {len(placed)} cell types under {arguments.top}, "
          f"{top.hierarchy_levels()} levels, dbu {layout.dbu} um")
    if empty:
        print(f"gds: left empty: {', '.join(empty)}")


if __name__ == "__main__":
    main()
