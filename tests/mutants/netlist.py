# -----------------------------------------------------------------------------
# netlist.py  one module of a JSON netlist, with new bits and cells
# -----------------------------------------------------------------------------

import json


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            self.design = json.load(handle)
        self.module = self.design["modules"][top]
        self.cells = self.module["cells"]
        self.next_bit = 1 + max(bit for bits in [net["bits"] for net in self.module["netnames"].values()]
                                + [port["bits"] for port in self.module["ports"].values()]
                                + [bits for cell in self.cells.values() for bits in cell["connections"].values()]
                                for bit in bits if isinstance(bit, int))

    def new_bits(self, count):
        bits = list(range(self.next_bit, self.next_bit + count))
        self.next_bit += count
        return bits

    def add_cell(self, name, kind, inputs, width=1):
        output = self.new_bits(width)
        connections = dict(inputs)
        connections["Y"] = output
        parameters = {"Y_WIDTH": width}
        directions = {"Y": "output"}
        for port, bits in inputs.items():
            parameters[port + "_WIDTH"] = len(bits)
            parameters[port + "_SIGNED"] = 0
            directions[port] = "input"
        self.cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters,
                            "attributes": {}, "port_directions": directions,
                            "connections": connections}
        return output

    def write(self, path):
        with open(path, "w") as handle:
            json.dump(self.design, handle)
