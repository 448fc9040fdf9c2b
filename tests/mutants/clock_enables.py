#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_enables.py  gated clocks to enables in a flat netlist
# -----------------------------------------------------------------------------

"""Rewrites a flat Yosys JSON netlist for a proof with one global step.

Every flip-flop clocked through clock gates takes the gates' enables as its
own enable and moves to the root clock. Where flip-flops hang off more than
one root clock, each root clock gets an input tick_NAME, and a flip-flop
updates in a step only when its clock ticks, so the steps cover every order
of edges of asynchronous clocks.
"""

import argparse
import sys

from netlist import Netlist

GATE_CELL = "ICGx1_ASAP7_75t_R"
PLAIN_FLOPS = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe",
               "$dffe": "$dffe", "$adffe": "$adffe", "$aldffe": "$aldffe"}


def flag(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)
    module = netlist.module
    cells = netlist.cells
    new_bits = netlist.new_bits
    add_cell = netlist.add_cell

    # clock gates: output bit to (input clock bit, enable bit)
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE_CELL:
            continue
        pins = cell["connections"]
        enable = add_cell(name + "$enable", "$or", {"A": pins["ENA"], "B": pins["SE"]})
        gates[pins["GCLK"][0]] = (pins["CLK"][0], enable[0])
        del cells[name]

    def root_of(bit):
        enables = []
        while bit in gates:
            bit, enable = gates[bit]
            enables.append(enable)
        return bit, enables

    # root clocks
    flops = []
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in PLAIN_FLOPS:
            if not flag(cell["parameters"].get("CLK_POLARITY", 1)):
                sys.exit(f"clock_enables: {name} takes the falling edge")
            flops.append(name)
        elif kind.startswith("$") and ("ff" in kind or "latch" in kind or kind.startswith("$mem")):
            sys.exit(f"clock_enables: {name} of type {kind} is not handled")
        elif not kind.startswith("$"):
            sys.exit(f"clock_enables: {name} of type {kind} is left in the netlist")

    roots = sorted({root_of(cells[name]["connections"]["CLK"][0])[0] for name in flops}, key=str)
    bit_names = {}
    for net_name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            label = net_name if len(net["bits"]) == 1 else f"{net_name}_{index}"
            if not net.get("hide_name") or bit not in bit_names:
                bit_names.setdefault(bit, label)
    input_ports = {}
    for port_name, port in module["ports"].items():
        if port["direction"] == "input" and len(port["bits"]) == 1:
            input_ports[port["bits"][0]] = port_name
    ticks = {}
    if len(roots) > 1:
        for root in roots:
            label = input_ports.get(root, bit_names.get(root, str(root)))
            name = "tick_" + label.lstrip("\\").removeprefix("in_").replace(".", "_")
            bit = new_bits(1)
            module["ports"][name] = {"direction": "input", "bits": bit}
            module["netnames"][name] = {"hide_name": 0, "bits": bit, "attributes": {}}
            ticks[root] = bit[0]

    # enables and one global clock
    global_clock = roots[0]
    for name in flops:
        cell = cells[name]
        pins = cell["connections"]
        root, enables = root_of(pins["CLK"][0])
        if root in ticks:
            enables = enables + [ticks[root]]
        if cell["type"] in ("$dffe", "$adffe", "$aldffe"):
            enable = pins["EN"][0]
            if not flag(cell["parameters"].get("EN_POLARITY", 1)):
                enable = add_cell(name + "$en_high", "$not", {"A": [enable]})[0]
            enables = enables + [enable]
        if not enables:
            continue
        enable = enables[0]
        for index, extra in enumerate(enables[1:]):
            enable = add_cell(f"{name}$en{index}", "$and", {"A": [enable], "B": [extra]})[0]
        cell["type"] = PLAIN_FLOPS[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = 1
        cell["port_directions"]["EN"] = "input"
        pins["EN"] = [enable]
        pins["CLK"] = [global_clock]

    for name in flops:
        cells[name]["connections"]["CLK"] = [global_clock]

    netlist.write(args.output)
    print(f"clock_enables: {len(flops)} flip-flops, {len(gates)} clock gates, "
          f"{len(roots)} root clock(s): {', '.join(bit_names.get(root, str(root)) for root in roots)}")


if __name__ == "__main__":
    main()
