#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# measure_cells.py  utilization, SLVT share and cell count of a layout
# -----------------------------------------------------------------------------

import argparse
import gzip
import re
import sys

SLVT_LIMIT        = 35.0
START_UTILIZATION = 62.0
ROW_HEIGHT_UM     = 0.27
MACRO_PREFIXES    = ("fakeram", "fakeregfile")
FLAVOURS          = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class ParseError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def setup_list(path, name):
    with open(path) as handle:
        match = re.search(rf"^set {name}\s+\{{(.*)\}}", handle.read(), re.M)
    if not match:
        raise ParseError(f"{path} sets no {name}")
    return match.group(1).split()


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(
                r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes.setdefault(name, (float(width), float(height)))
    if not sizes:
        raise ParseError("no cell sizes in the LEF files")
    return sizes


def read_def(path):
    units = None
    rows = []
    components = []
    declared = None
    inside = False
    entry = ""
    row_pattern = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0")
    with open_text(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                match = row_pattern.match(line)
                if not match:
                    raise ParseError(f"row not understood: {line.strip()}")
                rows.append(tuple(int(value) for value in match.groups()))
            elif line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                inside = True
            elif inside and line.startswith("END COMPONENTS"):
                break
            elif inside:
                entry += line
                if entry.rstrip().endswith(";"):
                    fields = entry.split()
                    if len(fields) < 3 or fields[0] != "-":
                        raise ParseError(f"component not understood: {entry.strip()}")
                    placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \(", entry) is not None
                    components.append((fields[1], fields[2], placed))
                    entry = ""
    if units is None or not rows or declared is None:
        raise ParseError(f"{path} lacks units, rows or components")
    if len(components) != declared:
        raise ParseError(f"{path} declares {declared} components, {len(components)} read")
    return units, rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True)
    options = parser.parse_args()

    try:
        lefs = setup_list(options.setup, "cell_lefs") + setup_list(options.setup, "macro_lefs")
        sizes = lef_sizes(lefs)
        units, rows, components = read_def(options.def_file)
    except (OSError, ParseError, ValueError) as error:
        print(f"measure_cells: {error}")
        print("FAIL  cells: input could not be read")
        return 1

    # core from the rows
    x0 = min(x for x, y, count, step in rows) / units
    x1 = max(x + count * step for x, y, count, step in rows) / units
    y0 = min(y for x, y, count, step in rows) / units
    y1 = max(y for x, y, count, step in rows) / units + ROW_HEIGHT_UM
    core_area = (x1 - x0) * (y1 - y0)

    # classes of cells
    area = {"macro": 0.0, "tap": 0.0, "fill": 0.0, "cell": 0.0}
    count = {"macro": 0, "tap": 0, "fill": 0, "cell": 0}
    flavours = {name: 0 for name in FLAVOURS.values()}
    unknown = set()
    unplaced = 0
    for name, master, placed in components:
        if master not in sizes:
            unknown.add(master)
            continue
        if master.startswith(MACRO_PREFIXES):
            kind = "macro"
        elif master.startswith("TAPCELL"):
            kind = "tap"
        elif master.startswith(("FILLER", "DECAP")):
            kind = "fill"
        else:
            kind = "cell"
        width, height = sizes[master]
        area[kind] += width * height
        count[kind] += 1
        if kind == "cell":
            unplaced += not placed
            match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
            if not match:
                unknown.add(master)
                continue
            flavours[FLAVOURS[match.group(1)]] += 1
    if unknown:
        print(f"measure_cells: masters without a size or flavour: {' '.join(sorted(unknown)[:5])}")
        print("FAIL  cells: input could not be read")
        return 1

    # figures
    cells = count["cell"]
    utilization = 100.0 * (area["cell"] + area["tap"] + area["macro"]) / core_area
    free_utilization = 100.0 * (area["cell"] + area["tap"]) / (core_area - area["macro"])
    logic_utilization = 100.0 * area["cell"] / (core_area - area["macro"])
    slvt_share = 100.0 * flavours["SLVT"] / cells if cells else 100.0

    print(f"layout          {options.def_file}")
    print(f"core            {x1 - x0:.2f} x {y1 - y0:.2f} um, {core_area:.0f} um2, macros {area['macro']:.0f} um2")
    print(f"utilization     {utilization:.1f}% (cells, taps and macros over the core)")
    print(f"                {free_utilization:.1f}% (standard cells and taps over the core less macros)")
    print(f"                {logic_utilization:.1f}% (standard cells alone over the core less macros)")
    print(f"                starting figure {START_UTILIZATION:.0f}%")
    print(f"cells           {cells} placed standard cells, {unplaced} unplaced; "
          f"{count['tap']} taps, {count['fill']} fill and decap, {count['macro']} macros")
    for name, number in flavours.items():
        share = 100.0 * number / cells if cells else 0.0
        print(f"  {name:<5}         {number:7d}  {share:5.1f}%")

    passed = cells > 0 and unplaced == 0 and slvt_share <= SLVT_LIMIT
    print(f"{'PASS' if passed else 'FAIL'}  SLVT {slvt_share:.1f}% of {cells} instances, "
          f"limit {SLVT_LIMIT:.0f}%{'' if unplaced == 0 else f', {unplaced} cells unplaced'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
