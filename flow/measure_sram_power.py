#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# measure_sram_power.py  macro power against the stated figures
# -----------------------------------------------------------------------------

import argparse
import csv
import re
import sys

# Stated power of each macro in mW
STATED_MW = {
    "fakeram_256x128":   3.0,
    "fakeram7_256x32":   1.5,
    "fakeram7_64x28":    1.0,
    "fakeregfile_64x64": 1.2,
}

UNITS = {"w": 1e3, "mw": 1.0, "uw": 1e-3, "nw": 1e-6}


class ParseError(Exception):
    pass


def column(header, names):
    for index, title in enumerate(header):
        bare = re.sub(r"[\s(\[].*$", "", title.strip().lower())
        bare = re.sub(r"_(w|mw|uw|nw)$", "", bare)
        if bare in names:
            return index
    return None


def unit_of(title):
    match = re.search(r"(?:_|\(|\[)\s*(w|mw|uw|nw)\s*[)\]]?$", title.strip().lower())
    if not match:
        raise ParseError(f"column '{title}' states no unit")
    return UNITS[match.group(1)]


def read_masters(def_file):
    masters = {}
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                if len(fields) > 2 and fields[2] in STATED_MW:
                    masters[fields[1].replace("\\", "")] = fields[2]
    return masters


def read_power(path, def_file):
    with open(path, newline="") as handle:
        rows = [row for row in csv.reader(handle, delimiter="\t") if row and not row[0].startswith("#")]
    if len(rows) < 2:
        raise ParseError(f"{path} holds no rows")
    header = rows[0]
    instance = column(header, {"instance", "inst", "name"})
    master = column(header, {"master", "cell", "ref", "ref_name", "lib_cell"})
    total = column(header, {"total", "total_power", "power"})
    if instance is None or total is None:
        raise ParseError(f"{path}: no instance or total column in '{' '.join(header)}'")
    scale = unit_of(header[total])

    masters = read_masters(def_file) if def_file else {}
    if master is None and not masters:
        raise ParseError(f"{path} names no masters, and no DEF was given")

    found = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(header):
            raise ParseError(f"{path} line {number}: {len(row)} fields, header has {len(header)}")
        name = row[instance].replace("\\", "")
        kind = row[master] if master is not None else masters.get(name)
        if kind not in STATED_MW:
            continue
        try:
            found[name] = (kind, float(row[total]) * scale)
        except ValueError:
            raise ParseError(f"{path} line {number}: power '{row[total]}' is not a number")
    if masters:
        absent = sorted(set(masters) - set(found))
        if absent:
            raise ParseError(f"{len(absent)} macros of the layout have no power row, first {absent[0]}")
    if not found:
        raise ParseError(f"{path} lists no macro")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="instance power table of the sign-off run")
    parser.add_argument("--def", dest="def_file", help="layout, to name every macro and its master")
    parser.add_argument("--config", help="sign-off configuration whose [power] macro_mw the analysis adds")
    options = parser.parse_args()

    # The drop analysis adds [power] macro_mw to each macro's Liberty power,
    # and the power table holds the Liberty power alone.
    added = {}
    if options.config:
        import tomllib
        with open(options.config, "rb") as handle:
            added = tomllib.load(handle).get("power", {}).get("macro_mw", {})

    try:
        found = read_power(options.power, options.def_file)
    except (OSError, ParseError) as error:
        print(f"measure_sram_power: {error}")
        print("FAIL  macro power: input could not be read")
        return 1

    below = []
    print(f"{'instance':<48} {'macro':<18} {'mW':>7} {'stated':>7}")
    found = {name: (kind, power + float(added.get(kind, 0.0))) for name, (kind, power) in found.items()}
    for name, (kind, power) in sorted(found.items()):
        short = power < STATED_MW[kind]
        if short:
            below.append(name)
        print(f"{name:<48} {kind:<18} {power:7.3f} {STATED_MW[kind]:7.2f}{'  below' if short else ''}")
    total = sum(power for kind, power in found.values())
    print(f"{len(found)} macros, {total:.2f} mW in all; SRAM Liberty is typical only, so these are estimates")
    verdict = "FAIL" if below else "PASS"
    print(f"{verdict}  macro power: {len(below)} of {len(found)} macros below their stated figure")
    return 1 if below else 0


if __name__ == "__main__":
    sys.exit(main())
