#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_rules.py  clock and reset rules of the specification in a proof
# -----------------------------------------------------------------------------

"""Adds the rules that legal stimulus keeps to a flat netlist with tick inputs.

An assumption is a net of the netlist that must be 1 in every step. It
becomes an output of its own, which the model checker takes as a constraint,
so that its induction sees only states that keep it. A proof of the
assumption, in a scope of its own, stands beside the proof that takes it.

A step that breaks a rule, and every step after it, holds every output at 0,
so that a proof over all inputs covers exactly the runs that keep the rules.
"""

import argparse
import sys

from netlist import Netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--ratio", action="append", default=[],
                        help="FAST:SLOW:MIN:MAX, clock FAST ticks MIN to MAX times "
                             "from one tick of clock SLOW to the next")
    parser.add_argument("--low-for", action="append", default=[],
                        help="PORT:CLOCK:N, input PORT stays low for N ticks of CLOCK once it falls")
    parser.add_argument("--assume", action="append", default=[],
                        help="NET, a one-bit net of the netlist that holds 1 in every step")
    parser.add_argument("--assume-same", action="append", default=[],
                        help="COND:A:B, nets A and B are equal in every step where net COND is 1")
    parser.add_argument("--compare", action="append", default=[],
                        help="A:B, nets A and B are compared in every step, beside the miter's output")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)
    module = netlist.module
    cells = netlist.cells
    new_bits = netlist.new_bits
    add_cell = netlist.add_cell
    checks = []
    constraints = []
    for net_name in args.assume:
        constraints.append(add_cell(f"$assume{len(constraints)}$breaks", "$not",
                                    {"A": netlist.net(net_name, 1)}))

    for rule in args.assume_same:
        condition, first, second = rule.split(":")
        first_bits = netlist.net(first)
        differs = add_cell(f"$same{len(constraints)}$differs", "$ne",
                           {"A": first_bits, "B": netlist.net(second, len(first_bits))})
        constraints.append(add_cell(f"$same{len(constraints)}$breaks", "$and",
                                    {"A": netlist.net(condition, 1), "B": differs}))

    for index, rule in enumerate(args.compare):
        first, second = rule.split(":")
        first_bits = netlist.net(first)
        differs = add_cell(f"$compare{index}$differs", "$ne",
                           {"A": first_bits, "B": netlist.net(second, len(first_bits))})
        netlist.raise_output("trigger", differs, f"$compare{index}$trigger")

    clocks = {tuple(cell["connections"]["CLK"]) for cell in cells.values() if "CLK" in cell["connections"]
              and cell["type"].startswith("$") and "ff" in cell["type"]}
    if len(clocks) != 1:
        sys.exit("clock_rules: the netlist needs exactly one global clock")
    global_clock = list(clocks.pop())[0]

    def add_flop(name, data, output):
        cells[name] = {"hide_name": 1, "type": "$dff", "attributes": {},
                       "parameters": {"WIDTH": len(data), "CLK_POLARITY": 1},
                       "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
                       "connections": {"CLK": [global_clock], "D": data, "Q": output}}

    def add_mux(name, low, high, select):
        output = new_bits(len(low))
        cells[name] = {"hide_name": 1, "type": "$mux", "attributes": {},
                       "parameters": {"WIDTH": len(low)},
                       "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                       "connections": {"A": low, "B": high, "S": select, "Y": output}}
        return output

    def tick_of(port_name):
        if "tick_" + port_name not in module["ports"]:
            sys.exit(f"clock_rules: no tick input for the clock {port_name}")
        return module["ports"]["tick_" + port_name]["bits"][0]

    def constant(value, width):
        return [str((value >> bit) & 1) for bit in range(width)]

    def counter_step(name, count, tick):
        # count + 1 on a tick, saturating at 7
        plus = add_cell(name + "$plus", "$add", {"A": count, "B": ["1"]}, 3)
        full = add_cell(name + "$full", "$eq", {"A": count, "B": constant(7, 3)})
        stepped = add_mux(name + "$stepped", plus, count, full)
        return add_mux(name + "$counted", count, stepped, [tick])

    for index, rule in enumerate(args.ratio):
        fast_name, slow_name, least, most = rule.split(":")
        if not 1 <= int(least) <= int(most) <= 6:
            sys.exit(f"clock_rules: ratio {rule} needs 1 <= MIN <= MAX <= 6")
        fast, slow = tick_of(fast_name), tick_of(slow_name)
        prefix = f"$ratio{index}"
        count = new_bits(3)
        seen = new_bits(1)
        counted = counter_step(prefix, count, fast)
        short = add_cell(prefix + "$short", "$lt", {"A": counted, "B": constant(int(least), 3)})
        early = add_cell(prefix + "$early", "$and", {"A": [slow], "B": seen})
        too_few = add_cell(prefix + "$too_few", "$and", {"A": early, "B": short})
        too_many = add_cell(prefix + "$too_many", "$gt", {"A": counted, "B": constant(int(most), 3)})
        late = add_cell(prefix + "$late", "$and", {"A": too_many, "B": seen})
        checks.append(add_cell(prefix + "$breaks", "$or", {"A": too_few, "B": late}))
        add_flop(prefix + "$count_q", add_mux(prefix + "$restart", counted, constant(0, 3), [slow]), count)
        add_flop(prefix + "$seen_q", add_cell(prefix + "$seen", "$or", {"A": seen, "B": [slow]}), seen)

    for index, rule in enumerate(args.low_for):
        port_name, clock_name, least = rule.split(":")
        if not 1 <= int(least) <= 6:
            sys.exit(f"clock_rules: low time {rule} needs 1 to 6 ticks")
        port = None
        for candidate in (port_name, "in_" + port_name):
            if candidate in module["ports"]:
                port = module["ports"][candidate]["bits"][0]
        if port is None:
            sys.exit(f"clock_rules: no input port {port_name}")
        tick = tick_of(clock_name)
        prefix = f"$low{index}"
        count = new_bits(3)
        was_low = new_bits(1)
        low = add_cell(prefix + "$low", "$not", {"A": [port]})
        counted = counter_step(prefix, count, tick)
        short = add_cell(prefix + "$short", "$lt", {"A": count, "B": constant(int(least), 3)})
        rises = add_cell(prefix + "$rises", "$and", {"A": was_low, "B": [port]})
        checks.append(add_cell(prefix + "$breaks", "$and", {"A": rises, "B": short}))
        add_flop(prefix + "$count_q", add_mux(prefix + "$clear", constant(0, 3), counted, low), count)
        add_flop(prefix + "$was_low_q", low, was_low)

    allowed = None
    if checks:
        broken = new_bits(1)
        breaks = checks[0]
        for index, extra in enumerate(checks[1:]):
            breaks = add_cell(f"$breaks{index}", "$or", {"A": breaks, "B": extra})
        broken_next = add_cell("$broken", "$or", {"A": broken, "B": breaks})
        add_flop("$broken_q", broken_next, broken)
        allowed = add_cell("$allowed", "$not", {"A": broken_next})

    if allowed is not None:
        for port_name, port in module["ports"].items():
            if port["direction"] != "output":
                continue
            width = len(port["bits"])
            gated = add_cell(f"{port_name}$allowed", "$and",
                             {"A": port["bits"], "B": allowed * width}, width)
            port["bits"] = gated
            if port_name in module["netnames"]:
                module["netnames"][port_name]["bits"] = gated

    # Each assumption becomes an output that is 1 where the step breaks it,
    # after every other output, so that the model checker takes the last
    # outputs as its constraints.
    for index, bits in enumerate(constraints):
        name = f"zz_constraint{index}"
        module["ports"][name] = {"direction": "output", "bits": bits}
        module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}

    netlist.write(args.output)
    print(f"clock_rules: {len(args.ratio)} clock ratio(s), {len(args.low_for)} reset length(s),"
          f" {len(args.assume) + len(args.assume_same)} assumption(s), {len(args.compare)} added comparison(s)")


if __name__ == "__main__":
    main()
