#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_setup.py  writes the technology set-up from the installed kit
# -----------------------------------------------------------------------------

import argparse
import gzip
import pathlib
import re
import sys

VTS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
MACROS = ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x28", "fakeregfile_64x64"]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# Setup margin of each stage as a share of the core period. It is what the
# stage's estimate has been seen to read better than extracted sign-off timing.
STAGE_MARGINS = {"floorplan": 0.060, "place": 0.045, "cts": 0.030, "groute": 0.020, "route": 0.010}

# Cells that no step may use, by reason
BARRED = [
    ("DFFHQx4_*",  "plain flop with Q, which has no scan twin"),
    ("DFFLQx4_*",  "falling-edge flop with Q, no scan twin"),
    ("DFFLQN*",    "falling-edge flops, which the design does not use"),
    ("SDFL*",      "falling-edge scan flops"),
    ("DHLx*",      "latches, which the design does not use"),
    ("DLLx*",      "latches, which the design does not use"),
    ("ICG*DC_*",   "large clock gates with two clock pins"),
    ("*xp2*",      "five-input and stacked cells of the weakest drive"),
    ("*xp33_*",    "weakest drive, slow on any wire"),
    ("*x1p5_*",    "odd sizes that crowd pin access"),
    ("*333*",      "nine-input cells that crowd pin access"),
    ("*332*",      "eight-input cells that crowd pin access"),
    ("HB*",        "delay cells, kept for hold repair alone"),
    ("CKINVDC*",   "clock inverters, kept out of data paths"),
    ("TAPCELL*",   "well taps, placed by the floorplan alone"),
]

# Further cells that synthesis may not map to, because later steps add them
SYNTHESIS_BARRED = [
    ("SDFH*",      "scan flops, swapped in after the floorplan"),
]

CLOCK_BUFFERS = ["BUFx4_ASAP7_75t_L", "BUFx8_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L", "BUFx16f_ASAP7_75t_L"]
CLOCK_ROOT    = "BUFx16f_ASAP7_75t_L"
HOLD_CELLS    = ["HB1xp67_ASAP7_75t_R", "HB2xp67_ASAP7_75t_R", "HB3xp67_ASAP7_75t_R",
                 "HB4xp67_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"]


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(path):
    return re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", read_text(path), re.M)


def glob_match(pattern, name):
    regex = "^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$"
    return re.match(regex, name) is not None


def libraries(kit, corner):
    found = []
    for vt in VTS:
        for group in GROUPS:
            matches = sorted((kit / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib*"))
            if not matches:
                sys.exit(f"make_setup: no {group} {vt} {corner} library in {kit}")
            found.append(matches[-1] if group != "SIMPLE" else matches[0])
    return found


def rcx_tables(path):
    tables = {}
    lines = read_text(path).splitlines()
    index = 0
    while index < len(lines):
        head = lines[index].strip()
        match = re.match(r"^Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)\b(.*)$", head)
        if match and index + 1 < len(lines) and lines[index + 1].startswith("DIST count"):
            count = int(lines[index + 1].split()[2])
            rows = [[float(value) for value in line.split()] for line in lines[index + 2:index + 2 + count]]
            tables[(int(match.group(1)), match.group(2), match.group(3).strip())] = rows
            index += 2 + count
        else:
            index += 1
    return tables


def lef_layers(path):
    layers = {}
    for block in re.findall(r"^LAYER (\w+)\s*\n(.*?)^END \1", read_text(path), re.M | re.S):
        name, body = block
        if "TYPE ROUTING" not in body:
            continue
        width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
        pitch = re.search(r"^\s*PITCH ([\d.]+)", body, re.M)
        layers[name] = (float(width.group(1)), float(pitch.group(1)))
    return layers


def interpolate(rows, distance):
    rows = sorted(rows)
    for low, high in zip(rows, rows[1:]):
        if low[0] <= distance <= high[0]:
            share = (distance - low[0]) / (high[0] - low[0])
            return [a + share * (b - a) for a, b in zip(low, high)]
    return rows[0] if distance < rows[0][0] else rows[-1]


def layer_rc(tables, layers):
    # Resistance from the rules' table over substrate, in kilohm per um.
    # Capacitance of a wire between its neighbour layers, with one coupling
    # neighbour on each side at half track use: the mean of the nearest and
    # the next track. The rules give pF per um, the set-up fF per um.
    values = {}
    for number, name in enumerate(SIGNAL_LAYERS, start=1):
        width, pitch = layers[name]
        resistance = tables[(number, "RESOVER", "0")][0][3]
        context = f"OVER {number - 1} UNDER {number + 1}"
        rows = tables.get((number, "OVERUNDER", context)) or tables[(number, "UNDER", str(number + 1))]
        capacitance = []
        for distance in (pitch - width, 2 * pitch - width):
            row = interpolate(rows, distance)
            capacitance.append(1000.0 * (row[2] + 2.0 * row[1]))
        values[name] = (resistance, sum(capacitance) / len(capacitance))
    return values


def sdc_period(path):
    match = re.search(r"create_clock -name clk\s+-period\s+([\d.]+)", path.read_text())
    if not match:
        sys.exit(f"make_setup: no clk period in {path}")
    return float(match.group(1))


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, type=pathlib.Path)
    parser.add_argument("--sdc", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    options = parser.parse_args()
    kit = options.kit

    slow = libraries(kit, "SS")
    fast = libraries(kit, "FF")
    typical = libraries(kit, "TT")
    cells = sorted({cell for path in slow for cell in liberty_cells(path)})

    macro_libs = [kit / "lib" / "NLDM" / f"{name}.lib" for name in MACROS]
    macro_lefs = [kit / "lef" / f"{name}.lef" for name in MACROS]
    tech_lef = kit / "lef" / "asap7_tech_1x_201209.lef"
    cell_lefs = [kit / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in VTS.values()]
    rules = kit / "rcx_patterns.rules"
    for path in macro_libs + macro_lefs + cell_lefs + [tech_lef, rules]:
        if not path.exists():
            sys.exit(f"make_setup: {path} is missing")

    def barred(patterns):
        return sorted({cell for cell in cells for pattern, reason in patterns if glob_match(pattern, cell)})

    dont_use = barred(BARRED)
    synthesis_dont_use = sorted(set(dont_use) | set(barred(SYNTHESIS_BARRED)))
    for cell in CLOCK_BUFFERS + HOLD_CELLS:
        if cell not in cells:
            sys.exit(f"make_setup: {cell} is not in the slow libraries")

    rc = layer_rc(rcx_tables(rules), lef_layers(tech_lef))
    period = sdc_period(options.sdc)

    out = []
    out.append(f"# {options.out.name}  generated by flow/make_setup.py from {kit}; do not edit")
    out.append("")
    out.append(f"set kit_dir            {kit}")
    out.append(f"set tech_lef           {tech_lef}")
    out.append(f"set cell_lefs          {tcl_list(map(str, cell_lefs))}")
    out.append(f"set macro_lefs         {tcl_list(map(str, macro_lefs))}")
    out.append(f"set slow_libs          {tcl_list(map(str, slow))}")
    out.append(f"set fast_libs          {tcl_list(map(str, fast))}")
    out.append(f"set typical_libs       {tcl_list(map(str, typical))}")
    out.append(f"set macro_libs         {tcl_list(map(str, macro_libs))}")
    out.append(f"set extraction_rules   {rules}")
    out.append(f"set tracks_script      {kit / 'openRoad' / 'make_tracks.tcl'}")
    out.append("")
    out.append("# Barred cells: " + "; ".join(f"{p} {r}" for p, r in BARRED))
    out.append(f"set dont_use           {tcl_list(dont_use)}")
    out.append("# Barred in synthesis too: " + "; ".join(f"{p} {r}" for p, r in SYNTHESIS_BARRED))
    out.append(f"set synthesis_dont_use {tcl_list(synthesis_dont_use)}")
    out.append("")
    out.append(f"set clock_buffers      {tcl_list(CLOCK_BUFFERS)}")
    out.append(f"set clock_root_buffer  {CLOCK_ROOT}")
    out.append(f"set hold_cells         {tcl_list(HOLD_CELLS)}")
    out.append("set tap_cell           TAPCELL_ASAP7_75t_R")
    out.append("set tie_high           {TIEHIx1_ASAP7_75t_R H}")
    out.append("set tie_low            {TIELOx1_ASAP7_75t_R L}")
    out.append("set fill_cells         {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R "
               "DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}")
    out.append("")
    out.append("# Layer resistance (kilohm/um) and capacitance (fF/um) from the extraction rules")
    for name, (resistance, capacitance) in rc.items():
        out.append(f"set layer_rc({name})       {{{resistance:.6g} {capacitance:.6g}}}")
    signal = [rc[name] for name in ("M2", "M3", "M4", "M5")]
    clock = rc["M5"]
    out.append(f"set signal_rc          {{{sum(r for r, c in signal) / 4:.6g} {sum(c for r, c in signal) / 4:.6g}}}")
    out.append(f"set clock_rc           {{{clock[0]:.6g} {clock[1]:.6g}}}")
    out.append("")
    out.append(f"# Setup margin of each stage in ps, from the clk period of {period:g} ps")
    for stage, share in STAGE_MARGINS.items():
        out.append(f"set setup_margin({stage}) {round(share * period)}")
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
