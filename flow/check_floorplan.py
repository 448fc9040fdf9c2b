#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py  holds a placed layout to its floorplan and scan targets
# -----------------------------------------------------------------------------

import argparse
import gzip
import pathlib
import re
import sys

ASPECT          = 4.0
UTILIZATION     = (0.55, 0.75)
ZONE_DENSITY    = 0.85
HALO_UM         = 1.0
ORIENTATIONS    = {"N", "FN"}
CORE_CHAINS     = 7
SIGNAL_LAYERS   = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
PIN_SIDES = [
    (r"^pt_",                                        "top",    "centre_west"),
    (r"^lbl_",                                       "bottom", "centre"),
    (r"^(clk|rst_n|cfg_|test_mode|scan_en|scan_)",   "left",   None),
]


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(
                r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", read_text(path), re.M | re.S):
            sizes.setdefault(name, (float(width), float(height)))
    return sizes


def macro_layers(paths, names):
    layers = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)\s(.*?)^END \1", read_text(path), re.M | re.S):
            if name in names:
                layers.setdefault(name, set()).update(re.findall(r"LAYER (\S+) ;", body))
    return layers


def flow_layers(path, name):
    match = re.search(rf"^set {name}\s+\{{(\S+) (\S+)\}}", read_text(path), re.M)
    if not match:
        return None
    low, high = (int(layer[1:]) for layer in match.groups())
    return {f"M{level}" for level in range(low, high + 1)}


def setup_lists(path):
    text = read_text(path)
    lists = {}
    for name in ("cell_lefs", "macro_lefs"):
        lists[name] = re.search(rf"^set {name}\s+\{{(.*)\}}", text, re.M).group(1).split()
    return lists


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def parse_def(path):
    text = read_text(path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for x, y, count, step in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append((int(x) / units, int(y) / units, int(count) * int(step) / units))

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
        else:
            location = None
        components[name.replace("\\", "")] = (master, location)

    pins = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match or re.search(r"\+ (SPECIAL|USE (POWER|GROUND))", entry):
            continue
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pins[match.group(1).replace("\\", "")] = (
            layer.group(1) if layer else None,
            (int(place.group(2)) / units, int(place.group(3)) / units) if place else None)

    nets = {}
    wire_layers = set()
    for entry in section(text, "NETS").split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        members = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        nets[match.group(1).replace("\\", "")] = members
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    return die, rows, components, pins, nets, wire_layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--zones", required=True)
    parser.add_argument("--flow-setup", default=str(pathlib.Path(__file__).with_name("setup.tcl")))
    options = parser.parse_args()

    lists = setup_lists(options.setup)
    sizes = lef_sizes(lists["cell_lefs"] + lists["macro_lefs"])
    macro_masters = {name for name in sizes if name.startswith(("fakeram", "fakeregfile"))}
    die, rows, components, pins, nets, wire_layers = parse_def(options.def_file)
    zones = {}
    for line in pathlib.Path(options.zones).read_text().splitlines():
        name, low, high = line.split()
        zones[name] = (float(low), float(high))

    failures = []

    def report(name, passed, figure):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<16} {figure}")
        if not passed:
            failures.append(name)

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    report("outline", abs(width / height - ASPECT) < 0.01 * ASPECT,
           f"die {width:.2f} x {height:.2f} um, {width / height:.3f} to 1")

    # utilization
    core_x0 = min(row[0] for row in rows)
    core_x1 = max(row[0] + row[2] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_y1 = max(row[1] for row in rows) + 0.27
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    unplaced = [name for name, (master, location) in components.items() if location is None]
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, location in components.values())
    utilization = cell_area / core_area
    report("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1] and not unplaced,
           f"{100 * utilization:.1f}% of {core_area:.0f} um2, {len(unplaced)} unplaced")

    # macros: orientation, overlap and keep-out
    macros = []
    for name, (master, (x, y, orientation)) in components.items():
        if master in macro_masters:
            w, h = sizes[master]
            macros.append((name, master, x, y, x + w, y + h, orientation))
    wrong = [f"{name} {orientation}" for name, _, _, _, _, _, orientation in macros if orientation not in ORIENTATIONS]
    report("orientation", not wrong and len(macros) >= 14,
           f"{len(macros)} macros, {len(wrong)} not R0 or MY {' '.join(wrong[:3])}")

    overlaps = 0
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if first[2] < second[4] and second[2] < first[4] and first[3] < second[5] and second[3] < first[5]:
                overlaps += 1
    intruders = []
    for name, (master, (x, y, _)) in components.items():
        if master in macro_masters:
            continue
        w, h = sizes[master]
        for macro in macros:
            if x < macro[4] + HALO_UM and macro[2] - HALO_UM < x + w and y < macro[5] + HALO_UM and macro[3] - HALO_UM < y + h:
                intruders.append(name)
                break
    report("keep-out", overlaps == 0 and not intruders,
           f"{overlaps} macro overlaps, {len(intruders)} cells within {HALO_UM} um of a macro {' '.join(intruders[:3])}")

    # zone density: cell area over the free row area of each zone
    densest = ("", 0.0)
    for zone, (low, high) in zones.items():
        row_area = sum(max(0.0, min(x + length, high) - max(x, low)) * 0.27 for x, _, length in rows)
        area = 0.0
        for master, (x, y, _) in components.values():
            if master in macro_masters:
                continue
            w, h = sizes[master]
            area += max(0.0, min(x + w, high) - max(x, low)) * h
        density = area / row_area if row_area else 0.0
        print(f"      zone {zone:<12} {low:7.2f} to {high:7.2f} um  {100 * density:5.1f}%")
        if density > densest[1]:
            densest = (zone, density)
    report("zone density", densest[1] <= ZONE_DENSITY,
           f"densest {densest[0]} at {100 * densest[1]:.1f}%, limit {100 * ZONE_DENSITY:.0f}%")

    # pin sides
    misplaced = []
    for name, (layer, place) in pins.items():
        if place is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = place
        side = ("left" if x <= die[0] + 0.5 else "right" if x >= die[2] - 0.5 else
                "bottom" if y <= die[1] + 0.5 else "top" if y >= die[3] - 0.5 else "inside")
        for pattern, wanted, zone in PIN_SIDES:
            if re.match(pattern, name):
                if side != wanted or (zone and not zones[zone][0] <= x <= zones[zone][1]):
                    misplaced.append(f"{name} {side} at {x:.2f} {y:.2f}")
                break
        else:
            misplaced.append(f"{name} has no side")
    report("pin sides", not misplaced, f"{len(pins)} pins, {len(misplaced)} off their side {' '.join(misplaced[:3])}")

    # layers
    layers = {layer for layer, _ in pins.values()} | wire_layers
    report("layers", layers <= SIGNAL_LAYERS, f"pins and signal wires on {' '.join(sorted(layers))}")

    # Global routing holds back less of the upper layers, which is sound only
    # while every macro leaves them free.
    upper = flow_layers(options.flow_setup, "upper_layers")
    used = {master for _, master, *_ in macros}
    found = macro_layers(lists["macro_lefs"], used)
    blocking = sorted(f"{name} {layer}" for name, layers in found.items() for layer in layers & (upper or set()))
    if upper is None:
        upper_figure = f"no upper_layers in {options.flow_setup}"
    elif blocking:
        upper_figure = f"upper layers {' '.join(sorted(upper))} used: {' '.join(blocking[:3])}"
    else:
        upper_figure = f"upper layers {' '.join(sorted(upper))} free"
    report("macro layers", upper is not None and used <= set(found) and not blocking,
           f"{len(used)} macro masters on {' '.join(sorted(set().union(*found.values())))}, {upper_figure}")

    # scan chains
    pin_of = {}
    for net, members in nets.items():
        for component, pin in members:
            pin_of[(component, pin)] = net
    members_of = nets

    def driver_component(net):
        for component, pin in members_of.get(net, []):
            if component == "PIN":
                return ("PIN", pin)
            master = components.get(component, ("", None))[0]
            if pin in ("Y", "GCLK", "QN", "Q", "H", "L", "CON", "SN"):
                return (component, master)
        return None

    def clock_root(net):
        for _ in range(16):
            driver = driver_component(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            component, master = driver
            net = pin_of.get((component, "CLK" if master.startswith("ICG") else "A"))
        return None

    # Repair may buffer a chain's nets, so a chain is followed through buffers
    # and inverters.
    def reachable(net):
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for component, pin in members_of.get(current, []):
                master = components.get(component, ("", None))[0]
                if master.startswith(("BUF", "HB", "INV")) and pin == "A":
                    queue.append(pin_of.get((component, "Y")))
                else:
                    found.append((component, pin))
        return found

    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    chained = {}
    problems = []
    core_lengths = []
    for index in range(CORE_CHAINS + 1):
        net = pin_of.get(("PIN", f"scan_in[{index}]"))
        length = 0
        domains = set()
        last = None
        visited = set()
        while net is not None:
            successor = [c for c, p in reachable(net) if p == "SI" and c in scan_flops and c not in visited]
            if not successor:
                break
            flop = successor[0]
            visited.add(flop)
            chained[flop] = index
            domains.add(clock_root(pin_of.get((flop, "CLK"))))
            length += 1
            last = flop
            net = pin_of.get((flop, "QN"))
        ends = net is not None and ("PIN", f"scan_out[{index}]") in reachable(net)
        wanted = {"cfg_clk"} if index == 0 else {"clk"}
        if not ends or length == 0 or domains != wanted:
            problems.append(f"chain {index}: {length} flops, domains {sorted(map(str, domains))}, "
                            f"{'ends' if ends else 'does not end'} at scan_out[{index}]")
        if last and re.search(r"sync[^.]*\.stage", last):
            problems.append(f"chain {index} ends on synchronizer stage {last}")
        print(f"      chain {index}  {length:6d} flops  {','.join(sorted(map(str, domains)))}")
        if index > 0:
            core_lengths.append(length)
    # The clk chains set the shift time, so none is more than a flop longer
    # than another.
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        problems.append(f"clk chains of {min(core_lengths)} to {max(core_lengths)} flops")
    loose = len(scan_flops) - len(chained)
    report("scan chains", not problems and loose == 0,
           f"{len(chained)} of {len(scan_flops)} scan flops in {CORE_CHAINS + 1} chains {'; '.join(problems[:2])}")

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {', '.join(failures)}")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
