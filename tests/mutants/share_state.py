#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# share_state.py  one register set for both halves of a miter
# -----------------------------------------------------------------------------

"""Lets the frozen half of a flat miter read the changed half's registers.

Every register of the frozen half ("gold.") that has a namesake in the changed
half ("gate.") and lies outside the kept instances is removed, its readers
take the namesake, and the trigger output also rises when the two halves
compute different next values for it. A run in which the trigger never rises
therefore steps both designs alike: the shared registers hold the same values
in both, and only the kept instances have two copies.
"""

import argparse
import sys

from netlist import Netlist

FLOPS = ("$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe")


def flag(value):
    return int(value, 2) if isinstance(value, str) else int(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--keep", action="append", default=[],
                        help="instance path, such as u_cfg_core, whose registers stay in both halves")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)
    module = netlist.module
    cells = netlist.cells
    new_bits = netlist.new_bits

    def add_cell(name, kind, connections, parameters, directions):
        cells[name] = {"hide_name": 1, "type": kind, "attributes": {}, "parameters": parameters,
                       "port_directions": directions, "connections": connections}

    def add_mux(name, low, high, select):
        output = new_bits(len(low))
        add_cell(name, "$mux", {"A": low, "B": high, "S": select, "Y": output}, {"WIDTH": len(low)},
                 {"A": "input", "B": "input", "S": "input", "Y": "output"})
        return output

    def add_logic(name, kind, a, b, width=1):
        return netlist.add_cell(name, kind, {"A": a, "B": b}, width)

    # bit names of both halves
    named = {}
    names_of = {}
    for net_name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                named.setdefault(bit, (net_name, index))
                names_of.setdefault(bit, []).append(net_name)
    by_name = {}
    for bit, (net_name, index) in named.items():
        by_name.setdefault((net_name, index), bit)

    drivers = {}
    for name, cell in cells.items():
        if cell["type"] in FLOPS:
            for index, bit in enumerate(cell["connections"]["Q"]):
                drivers[bit] = (name, index)

    def kept(net_name):
        path = net_name.split(".", 1)[1] if "." in net_name else net_name
        return any(path == prefix or path.startswith(prefix + ".") for prefix in args.keep)

    def next_value(cell, index, state):
        pins = cell["connections"]
        value = [pins["D"][index]]
        if "EN" in pins:
            enable = pins["EN"]
            if not flag(cell["parameters"].get("EN_POLARITY", 1)):
                enable = add_logic(f"$share$en{len(cells)}", "$xor", enable, ["1"])
            value = add_mux(f"$share$hold{len(cells)}", [state], value, enable)
        if "ARST" in pins:
            reset = pins["ARST"]
            if not flag(cell["parameters"].get("ARST_POLARITY", 1)):
                reset = add_logic(f"$share$arst{len(cells)}", "$xor", reset, ["1"])
            reset_value = cell["parameters"]["ARST_VALUE"]
            reset_bit = reset_value[::-1][index] if isinstance(reset_value, str) else str((reset_value >> index) & 1)
            value = add_mux(f"$share$reset{len(cells)}", value, [reset_bit], reset)
        if "AD" in pins:
            load = pins["ALOAD"]
            if not flag(cell["parameters"].get("ALOAD_POLARITY", 1)):
                load = add_logic(f"$share$aload{len(cells)}", "$xor", load, ["1"])
            value = add_mux(f"$share$load{len(cells)}", value, [pins["AD"][index]], load)
        return value[0]

    # pairs of registers by name
    rename = {}
    ranges = []
    checks_gold = []
    checks_gate = []
    removed = set()
    kept_count = 0
    unmatched = 0
    for name, cell in list(cells.items()):
        if cell["type"] not in FLOPS:
            continue
        q_bits = cell["connections"]["Q"]
        if not all(bit in named and named[bit][0].startswith("gold.") for bit in q_bits):
            if any(bit in named and named[bit][0].startswith("gold.") for bit in q_bits):
                unmatched += 1
            continue
        if any(kept(name) for bit in q_bits for name in names_of[bit]):
            kept_count += 1
            continue
        partners = []
        for bit in q_bits:
            net_name, index = named[bit]
            partner = by_name.get(("gate." + net_name[len("gold."):], index))
            if partner is None or partner not in drivers:
                break
            partners.append(partner)
        if len(partners) != len(q_bits):
            unmatched += 1
            continue
        first = len(checks_gold)
        for index, (bit, partner) in enumerate(zip(q_bits, partners)):
            gate_cell, gate_index = drivers[partner]
            checks_gold.append(next_value(cell, index, partner))
            checks_gate.append(next_value(cells[gate_cell], gate_index, partner))
            rename[bit] = partner
        # one named difference a register, for reading a counterexample
        register = named[q_bits[0]][0][len("gold."):]
        differs = add_logic(f"$share$differs{len(cells)}", "$ne", checks_gold[first:], checks_gate[first:])
        ranges.append((first, len(checks_gold) - 1, register))
        label = "differs." + register
        while label in module["netnames"]:
            label += "'"
        module["netnames"][label] = {"hide_name": 0, "bits": differs,
                                                      "attributes": {"keep": "1"}}
        removed.add(name)

    for name in removed:
        del cells[name]

    def relink(bits):
        return [rename.get(bit, bit) for bit in bits]

    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                cell["connections"][port] = relink(bits)
    for net in module["netnames"].values():
        net["bits"] = relink(net["bits"])

    # trigger rises on any difference of a shared next value
    differs = add_logic("$share$differs", "$ne", checks_gold, checks_gate)
    netlist.raise_output("trigger", differs, "$share$trigger")

    netlist.write(args.output)
    with open(args.output.removesuffix(".json") + ".map", "w") as handle:
        for first, last, register in ranges:
            handle.write(f"{first} {last} {register}\n")
    print(f"share_state: {len(removed)} registers shared ({len(checks_gold)} bits), "
          f"{kept_count} kept in both halves, {unmatched} without a namesake kept too")
    if not removed:
        sys.exit("share_state: nothing shared")


if __name__ == "__main__":
    main()
