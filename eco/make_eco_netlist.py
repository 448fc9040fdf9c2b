#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_eco_netlist.py  ECO netlist from the synthesized patched RTL
# -----------------------------------------------------------------------------
"""Copies the fan-in cones of the ECO's registers out of the synthesized
netlist of the patched RTL.

Each register listed in the register file is copied with the combinational
cone of its D input. A cone ends at the outputs of registers and macros and
at the block's input ports. A register that the released layout already has
is not copied, and its D input becomes an output of the ECO netlist, named
INSTANCE/D. Every input of the ECO netlist is named after what drives it in
both netlists: INSTANCE/PIN of a register or macro, or the port's own name.
The clocks of the new registers are the input clk.
"""

import argparse
import re
import sys
from collections import OrderedDict

SEQUENTIAL = re.compile(r'^(DFF|SDF|ASYNC|DHL|DLL|ICG|fake)')
INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($')
CONNECTION = re.compile(r'^\s*\.([A-Za-z0-9_]+)\((.*)\),?$')


def lef_outputs(paths):
    """Output pins of every cell and macro, from their LEF views."""
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin and words[1] == 'OUTPUT':
                    outputs[macro].add(pin)
    return outputs


def read_netlist(path):
    """Cells as name -> (master, {pin: net}), and the input ports."""
    cells = OrderedDict()
    inputs = set()
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = re.match(r'^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\S+);', line)
                if match:
                    name = match.group(4)
                    if match.group(1):
                        high, low = int(match.group(2)), int(match.group(3))
                        for bit in range(min(high, low), max(high, low) + 1):
                            inputs.add(f'{name}[{bit}]')
                    else:
                        inputs.add(name)
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ('module', 'input', 'output', 'wire'):
                    current = (match.group(1), match.group(2).lstrip('\\'), OrderedDict())
                continue
            if line.strip() == ');':
                master, name, pins = current
                cells[name] = (master, pins)
                current = None
                continue
            match = CONNECTION.match(line)
            if not match:
                sys.exit(f'make_eco_netlist: unread line in {path}: {line.rstrip()}')
            current[2][match.group(1)] = match.group(2).strip().lstrip('\\')
    return cells, inputs


def read_registers(path):
    """Register name patterns, each new or changed."""
    patterns = []
    with open(path) as handle:
        for line in handle:
            line = line.split('#', 1)[0].strip()
            if not line:
                continue
            pattern, kind = line.split()[:2]
            if kind not in ('new', 'changed'):
                sys.exit(f'make_eco_netlist: kind {kind} of {pattern} is neither new nor changed')
            patterns.append((re.compile(pattern), kind))
    return patterns


def escape(name):
    return name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', name) else '\\' + name + ' '


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--registers', required=True, help='new and changed registers')
    parser.add_argument('--lef', action='append', required=True, help='cell and macro views')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    cells, inputs = read_netlist(args.netlist)
    patterns = read_registers(args.registers)

    # drivers of every net
    driver = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            sys.exit(f'make_eco_netlist: no view of {master}')
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = (name, pin)

    # registers of the ECO
    chosen = OrderedDict()
    for name, (master, _) in cells.items():
        if not SEQUENTIAL.match(master):
            continue
        for pattern, kind in patterns:
            if pattern.fullmatch(name):
                chosen[name] = kind
                break
    for pattern, kind in patterns:
        if not any(pattern.fullmatch(name) for name in chosen):
            sys.exit(f'make_eco_netlist: no register matches {pattern.pattern}')

    # cones of their D inputs
    copied = OrderedDict()
    boundary = OrderedDict()
    pending = []
    for name, kind in chosen.items():
        if kind == 'new':
            copied[name] = True
        pending.append(cells[name][1]['D'])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in driver:
            source, pin = driver[net]
            master, pins = cells[source]
            if SEQUENTIAL.match(master):
                if chosen.get(source) != 'new':
                    boundary[net] = f'{source}/{pin}'
                continue
            copied[source] = True
            for other_pin, other_net in pins.items():
                if other_pin not in outputs[master]:
                    pending.append(other_net)
        elif net in inputs:
            boundary[net] = net
        else:
            sys.exit(f'make_eco_netlist: net {net} has no driver')

    # nets of the ECO netlist: boundary inputs, D outputs, internal wires
    net_names = {}
    ports_in = OrderedDict()
    for net, label in boundary.items():
        net_names[net] = label
        ports_in[label] = True
    ports_in['clk'] = True
    ports_out = OrderedDict()
    for name, kind in chosen.items():
        if kind == 'changed':
            ports_out[f'{name}/D'] = cells[name][1]['D']
    internal = 0
    cell_lines = []
    for name in copied:
        master, pins = cells[name]
        if SEQUENTIAL.match(master):
            new_name = name
        else:
            path, _, leaf = name.rpartition('.')
            new_name = (path + '.' if path else '') + 'eco1_' + leaf.strip('_')
        connections = []
        for pin, net in pins.items():
            if pin == 'CLK':
                label = 'clk'
            elif net in net_names:
                label = net_names[net]
            else:
                internal += 1
                label = f'eco1_net{internal}'
                net_names[net] = label
            connections.append(f'    .{pin}({escape(label)})')
        cell_lines.append(f'  {master} {escape(new_name)} (\n' + ',\n'.join(connections) + '\n  );')

    with open(args.out, 'w') as handle:
        handle.write('// ' + '-' * 77 + '\n')
        handle.write('// kdc_eco1.v  ECO 1 cells, generated by eco/make_eco_netlist.py\n')
        handle.write('// ' + '-' * 77 + '\n\n')
        registers = sum(1 for name in copied if SEQUENTIAL.match(cells[name][0]))
        handle.write(f'// {len(copied)} cells, {registers} of them registers; '
                     f'{len(ports_in)} inputs, {len(ports_out)} changed D inputs\n')
        names = [escape(label) for label in list(ports_in) + list(ports_out)]
        handle.write('module kdc_eco1 (\n  ' + ',\n  '.join(names) + '\n);\n\n')
        for label in ports_in:
            handle.write(f'  input  {escape(label)};\n')
        for label in ports_out:
            handle.write(f'  output {escape(label)};\n')
        handle.write('\n')
        wires = sorted({label for label in net_names.values() if label.startswith('eco1_net')},
                       key=lambda label: int(label[8:]))
        for label in wires:
            handle.write(f'  wire {label};\n')
        handle.write('\n')
        for label, net in ports_out.items():
            handle.write(f'  assign {escape(label)} = {escape(net_names[net])};\n')
        handle.write('\n' + '\n'.join(cell_lines) + '\n\nendmodule\n')
    print(f'make_eco_netlist: {len(copied)} cells ({registers} registers), '
          f'{len(ports_in)} inputs, {len(ports_out)} changed D inputs')


if __name__ == '__main__':
    main()
