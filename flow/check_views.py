#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_views.py  ports, arcs, corners and constraints of the hand-off views
# -----------------------------------------------------------------------------

import argparse
import bisect
import math
import os
import re
import sys

# Ports that must carry arcs of each clock, by name prefix
CLOCK_PORTS = {
    "clk": ("pt_", "lbl_"),
}

# Operating point of the figures: ideal edges at the ports, and the output
# load of the functional constraints (fF)
FIGURE_SLEW = 0.0
FIGURE_LOAD = 4.0

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


# -----------------------------------------------------------------------------
# Block pins of the DEF and the LEF
# -----------------------------------------------------------------------------

def read_def_pins(path):
    pins = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("PINS "):
                inside = True
                continue
            if line.startswith("END PINS"):
                break
            if not inside or not line.lstrip().startswith("- "):
                continue
            name = line.split()[1]
            direction = re.search(r"\+ DIRECTION (\w+)", line)
            use = re.search(r"\+ USE (\w+)", line)
            pins[name] = (DIRECTIONS[direction.group(1)] if direction else "input",
                          use.group(1) if use else "SIGNAL")
    return pins


def read_lef_pins(path):
    pins = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "use": "SIGNAL", "shapes": 0}
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
            elif name and words[:1] == ["DIRECTION"]:
                pins[name]["direction"] = DIRECTIONS.get(words[1])
            elif name and words[:1] == ["USE"]:
                pins[name]["use"] = words[1]
            elif name and words[:1] in (["RECT"], ["POLYGON"]):
                pins[name]["shapes"] += 1
    return pins


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}():;,]|[^\s{}():;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*")]
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        follow = tokens[position + 1]
        if follow == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
            continue
        if follow != "(":
            raise ValueError(f"{path}: unexpected token {follow!r} after {name!r}")
        close = tokens.index(")", position)
        args = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
        after = tokens[close + 1] if close + 1 < len(tokens) else ";"
        if after == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            position = close + 2
        else:
            stack[-1].attributes.setdefault(name, []).append(args)
            position = close + 2 if after == ";" else close + 1
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar")
        self.variables = []
        self.indices = []
        for position in (1, 2):
            key = f"index_{position}"
            variable = template.attributes.get(f"variable_{position}") if template else None
            if variable is None:
                break
            source = group.attributes.get(key) or template.attributes.get(key)
            self.variables.append(variable)
            self.indices.append(numbers(source[0][0]))
        rows = [numbers(row) for row in group.attributes["values"][0]]
        self.values = rows if len(self.indices) == 2 else [sum(rows, [])]

    def lookup(self, point):
        if not self.indices:
            return self.values[0][0]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values[0], point[self.variables[0]])
        column = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], column, point[self.variables[0]])


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, at), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    share = (at - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


POINT = {
    "input_net_transition": FIGURE_SLEW,
    "related_pin_transition": FIGURE_SLEW,
    "constrained_pin_transition": FIGURE_SLEW,
    "total_output_net_capacitance": FIGURE_LOAD,
}


class Arc:
    def __init__(self, group, templates, early_marked):
        self.related = group.attributes.get("related_pin", "")
        self.kind = group.attributes.get("timing_type", "combinational")
        # Both sides stand in one group unless the library marks early groups.
        if not early_marked:
            self.sides = ("early", "late")
        elif "sdf_cond" in group.attributes:
            self.sides = ("early",)
        else:
            self.sides = ("late",)
        self.values = {}
        for name in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
            for table in group.find(name):
                self.values[name] = Table(table, templates).lookup(POINT)


class Model:
    def __init__(self, path):
        root = parse_liberty(path)
        library = root.groups[0]
        early_marked = "Early times stand in the groups with an sdf_cond" in open(path).read(2000)
        templates = {group.args[0]: group for group in library.find("lu_table_template")}
        cells = library.find("cell")
        if len(cells) != 1:
            raise ValueError(f"{path}: {len(cells)} cells, one expected")
        cell = cells[0]
        self.path = path
        self.supplies = {group.args[0]: group.attributes.get("pg_type") for group in cell.find("pg_pin")}
        self.pins = {}
        members = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
        for pin in members:
            arcs = [Arc(group, templates, early_marked) for group in pin.find("timing")]
            self.pins[pin.args[0]] = (pin.attributes.get("direction"), arcs)

    def arcs(self, pin, kinds, related=None):
        return [arc for arc in self.pins[pin][1]
                if arc.kind in kinds and (related is None or arc.related == related)]

    def clock_to_output(self, pin, clock, side):
        values = [value for arc in self.arcs(pin, ("rising_edge",), clock) if side in arc.sides
                  for name, value in arc.values.items() if name.startswith("cell_")]
        if not values:
            return None
        return min(values) if side == "early" else max(values)

    def check_value(self, pin, kind, clock):
        values = [value for arc in self.arcs(pin, (kind,), clock) for value in arc.values.values()]
        return max(values) if values else None

    def clock_tree(self, clock, kind):
        values = [arc.values["cell_rise"] for arc in self.arcs(clock, (kind,)) if "cell_rise" in arc.values]
        return values[0] if values else None


# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

def span(values):
    values = [value for value in values if value is not None]
    if not values:
        return "none"
    return f"{min(values):8.1f} {max(values):8.1f}"


def write_figures(models, path):
    lines = ["# views_figures.txt  generated by flow/check_views.py from the Liberty views; do not edit",
             f"# ps, at {FIGURE_SLEW:g} ps transition on every port and {FIGURE_LOAD:g} fF on outputs;"
             " clock-to-output early is the smallest and late the largest over the outputs;"
             " setup and hold the smallest and largest over the inputs, rise and fall the worse;"
             " insertion the rising edge",
             f"{'corner':8s} {'clock':8s} {'figure':16s} {'least':>8s} {'most':>8s} {'ports':>6s}"]
    for corner, model in models.items():
        clocks = sorted({arc.related for direction, arcs in model.pins.values() for arc in arcs
                         if arc.kind in ("rising_edge", "setup_rising")})
        for clock in clocks:
            outputs = [pin for pin, (direction, arcs) in model.pins.items() if direction == "output"
                       and model.arcs(pin, ("rising_edge",), clock)]
            inputs = [pin for pin, (direction, arcs) in model.pins.items() if direction == "input"
                      and model.arcs(pin, ("setup_rising", "hold_rising"), clock)]
            rows = [
                ("clock_to_output", [model.clock_to_output(pin, clock, "early") for pin in outputs]
                 + [model.clock_to_output(pin, clock, "late") for pin in outputs], len(outputs)),
                ("setup", [model.check_value(pin, "setup_rising", clock) for pin in inputs], len(inputs)),
                ("hold", [model.check_value(pin, "hold_rising", clock) for pin in inputs], len(inputs)),
            ]
            if clock in model.pins:
                rows.append(("insertion", [model.clock_tree(clock, "min_clock_tree_path"),
                                           model.clock_tree(clock, "max_clock_tree_path")], 1))
            for figure, values, count in rows:
                lines.append(f"{corner:8s} {clock:8s} {figure:16s} {span(values)} {count:6d}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check(def_pins, lef_pins, models):
    faults = []
    signals = {name: direction for name, (direction, use) in def_pins.items() if use == "SIGNAL"}
    supplies = {name: use for name, (direction, use) in def_pins.items() if use in ("POWER", "GROUND")}

    for name, direction in sorted(signals.items()):
        lef = lef_pins.get(name)
        if lef is None:
            faults.append(f"LEF lacks signal port {name}")
        elif lef["direction"] != direction or lef["use"] != "SIGNAL":
            faults.append(f"LEF gives {name} as {lef['direction']} {lef['use']}, the DEF as {direction}")
        for corner, model in models.items():
            pin = model.pins.get(name)
            if pin is None:
                faults.append(f"{corner} Liberty lacks signal port {name}")
            elif pin[0] != direction:
                faults.append(f"{corner} Liberty gives {name} as {pin[0]}, the DEF as {direction}")

    for name, use in sorted(supplies.items()):
        lef = lef_pins.get(name)
        if lef is None or lef["use"] != use or lef["direction"] != "inout" or not lef["shapes"]:
            faults.append(f"LEF lacks supply pin {name} as an inout {use} pin with shapes")
        kind = "primary_power" if use == "POWER" else "primary_ground"
        for corner, model in models.items():
            if model.supplies.get(name) != kind:
                faults.append(f"{corner} Liberty lacks pg_pin {name} of type {kind}")

    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"LEF has pin {name}, which the DEF lacks")
    for corner, model in models.items():
        for name in sorted(set(model.pins) - set(def_pins)):
            faults.append(f"{corner} Liberty has pin {name}, which the DEF lacks")

    for clock, prefixes in CLOCK_PORTS.items():
        ports = [name for name in signals if name.startswith(prefixes)]
        if not ports:
            faults.append(f"no port of the DEF starts with {' or '.join(prefixes)}")
        for corner, model in models.items():
            if clock in model.pins:
                for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    if model.clock_tree(clock, kind) is None:
                        faults.append(f"{corner} Liberty has no {kind} at {clock}")
            for name in ports:
                if name in model.pins and not model.arcs(name, ("rising_edge", "setup_rising", "hold_rising"), clock):
                    faults.append(f"{corner} Liberty has no {clock} arc at {name}")

    compared = 0
    if "slow" in models and "fast" in models:
        slow, fast = models["slow"], models["fast"]
        for name in sorted(signals):
            if signals[name] != "output" or name not in slow.pins or name not in fast.pins:
                continue
            for clock in sorted({arc.related for arc in slow.arcs(name, ("rising_edge",))}):
                for side in ("early", "late"):
                    slow_value = slow.clock_to_output(name, clock, side)
                    fast_value = fast.clock_to_output(name, clock, side)
                    if slow_value is None or fast_value is None:
                        continue
                    compared += 1
                    if not slow_value > fast_value:
                        faults.append(f"{name} {side} clock-to-output from {clock}: slow {slow_value:.1f} ps,"
                                      f" not above fast {fast_value:.1f} ps")
    else:
        faults.append("slow or fast Liberty not given")
    return faults, len(signals), len(supplies), compared


# -----------------------------------------------------------------------------
# Stand-alone SDC read back
# -----------------------------------------------------------------------------

def check_sdc_log(path):
    # The log of one read-back session of flow/check_sdc.tcl, and the files
    # that it names: the SDC read and the constraints as the timer held them.
    faults = []
    if not os.path.exists(path):
        return path, {}, [f"{path}: no read-back log"]
    text = open(path).read()
    reading = re.search(r"^check_sdc: reading (\S+) at the (\w+) corner$", text, re.M)
    if reading is None:
        return path, {}, [f"{path}: the session read no SDC"]
    sdc, corner = reading.groups()
    name = f"{os.path.basename(sdc)} at {corner}"

    for line in text[reading.end():].splitlines():
        if line.startswith("check_sdc: sourced "):
            faults.append(f"{name}: sources {line.split(' ', 2)[2]}")
        elif line.startswith(("check_sdc: procedure ", "check_sdc: namespace ")):
            faults.append(f"{name}: leaves {line.split(' ', 1)[1]}")
        elif line.startswith("check_sdc: error: "):
            message = line.split(": ", 2)[2]
            command = re.search(r'invalid command name "([^"]*)"', message)
            if command:
                faults.append(f"{name}: unknown command {command.group(1)}")
            else:
                faults.append(f"{name}: error: {message}")
        elif "not found" in line:
            faults.append(f"{name}: matches nothing: {line.strip()}")
        elif re.search(r"\bERROR\b|^Error", line):
            faults.append(f"{name}: {line.strip()}")
        elif "WARNING" in line:
            faults.append(f"{name}: warns: {line.strip()}")
    if "check_sdc: read\n" not in text or "check_sdc: end" not in text:
        faults.append(f"{name}: the session did not reach its end")

    if os.path.exists(sdc):
        with open(sdc) as handle:
            for number, line in enumerate(handle, start=1):
                if re.match(r"\s*source\b", line):
                    faults.append(f"{name}: line {number} sources a file: {line.strip()}")

    counts = {"clocks": 0, "input delays": 0, "output delays": 0}
    as_read = os.path.join(os.path.dirname(path), "as_read.sdc")
    if os.path.exists(as_read):
        for line in open(as_read):
            if line.startswith("create_clock "):
                counts["clocks"] += 1
            elif line.startswith("set_input_delay "):
                counts["input delays"] += 1
            elif line.startswith("set_output_delay "):
                counts["output delays"] += 1
            if "-reference_pin" in line:
                faults.append(f"{name}: a port delay counts from a reference pin: {line.strip()}")
                break
        if not counts["clocks"] or not counts["input delays"] or not counts["output delays"]:
            faults.append(f"{name}: the timer holds {counts['clocks']} clocks, {counts['input delays']}"
                          f" input and {counts['output delays']} output delays")
    else:
        faults.append(f"{name}: the session wrote no constraints as read")
    return name, counts, faults


# -----------------------------------------------------------------------------
# Port slack under the project SDC and the stand-alone file
# -----------------------------------------------------------------------------

# Rounding of the written delays (3 decimals) and of the slacks (4). Timing
# holds its times in single precision, whose step is about 0.001 ps at a
# slack of 9 ns (shift mode), so two steps of the larger slack are allowed
# on top.
SLACK_TOLERANCE = 0.002


def slack_tolerance(first, second):
    largest = max(abs(first), abs(second), 1.0)
    return SLACK_TOLERANCE + 2 * 2.0 ** (math.floor(math.log2(largest)) - 23)


def check_slack_file(path):
    # The rows of one comparison of flow/standalone_sdc.tcl. The stand-alone
    # file may be tighter than the project SDC only at an output, and there by
    # no more than the spread of the credits that it folded at their smallest;
    # it may never be looser.
    faults = []
    name = os.path.basename(path)
    if not os.path.exists(path):
        return name, 0, 0.0, [f"{path}: no slack comparison"]
    header = None
    rows = 0
    tightest = 0.0
    for number, line in enumerate(open(path), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if header is None:
            header = words
            if header != ["port", "direction", "clock", "side", "project", "standalone", "spread"]:
                faults.append(f"{name}: unexpected header {line.strip()}")
                break
            continue
        if len(words) != 7:
            faults.append(f"{name} line {number}: cannot read {line.strip()}")
            continue
        port, direction, clock, side, project, alone, spread = words
        rows += 1
        if project == "none" and alone == "none":
            continue
        if "none" in (project, alone):
            faults.append(f"{name}: {port} {side} has a path under only one file"
                          f" (project {project}, stand-alone {alone})")
            continue
        try:
            difference = float(alone) - float(project)
            allowed = float(spread) if direction == "output" else 0.0
        except ValueError:
            faults.append(f"{name} line {number}: cannot read {line.strip()}")
            continue
        tightest = min(tightest, difference)
        tolerance = slack_tolerance(float(alone), float(project))
        if difference > tolerance:
            faults.append(f"{name}: {port} {side} slack {alone} ps under the stand-alone file,"
                          f" looser than {project} ps under the project SDC")
        elif difference < -allowed - tolerance:
            faults.append(f"{name}: {port} {side} slack {alone} ps under the stand-alone file,"
                          f" {-difference:.4f} ps under {project} ps, beyond the credit spread of {spread} ps")
    if header is None:
        faults.append(f"{name}: no rows")
    elif not rows:
        faults.append(f"{name}: no ports compared")
    return name, rows, tightest, faults


def main():
    parser = argparse.ArgumentParser(description="hold the hand-off views to the block's DEF and to each other")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=PATH")
    parser.add_argument("--figures", metavar="PATH", help="write the figures of the Liberty views and stop")
    parser.add_argument("--sdc-log", action="append", default=[], metavar="PATH",
                        help="log of a session of flow/check_sdc.tcl that read a stand-alone SDC back")
    parser.add_argument("--slack", action="append", default=[], metavar="PATH",
                        help="port slacks under the project SDC and a stand-alone file, from flow/views.tcl")
    args = parser.parse_args()

    models = {}
    for item in args.lib:
        corner, path = item.split("=", 1)
        models[corner] = Model(path)

    if args.figures:
        write_figures(models, args.figures)
        return 0

    if not args.def_path or not args.lef:
        parser.error("--def and --lef are needed for the check")
    faults, signal_count, supply_count, compared = check(read_def_pins(args.def_path), read_lef_pins(args.lef), models)
    for fault in faults:
        print(f"FAIL  {fault}")

    for log in args.sdc_log:
        name, counts, sdc_faults = check_sdc_log(log)
        for fault in sdc_faults:
            print(f"FAIL  {fault}")
        verdict = "FAIL" if sdc_faults else "PASS"
        print(f"{verdict}  {name}: {counts.get('clocks', 0)} clocks, {counts.get('input delays', 0)} input and"
              f" {counts.get('output delays', 0)} output delays read back")
        faults += sdc_faults

    for path in args.slack:
        name, rows, tightest, slack_faults = check_slack_file(path)
        for fault in slack_faults:
            print(f"FAIL  {fault}")
        verdict = "FAIL" if slack_faults else "PASS"
        print(f"{verdict}  {name}: {rows} port slacks, the stand-alone file {-tightest:.3f} ps tighter at most")
        faults += slack_faults

    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict}  views: {signal_count} signal and {supply_count} supply ports against the LEF and"
          f" {len(models)} Liberty views, {compared} clock-to-output pairs slow against fast,"
          f" {len(args.sdc_log)} SDC files read back, {len(args.slack)} timed against the project SDC,"
          f" {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
