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

    def net(self, name, width=None):
        # The bits of a named net, or a stop that names the nets of that name
        net = self.module["netnames"].get(name)
        if net is None or (width is not None and len(net["bits"]) != width):
            near = [other for other in self.module["netnames"] if other.endswith(name.split(".")[-1])]
            raise SystemExit(f"no net {name}" + (f" of {width} bits" if width else "")
                             + f"; nets of that name: {near[:8]}")
        return net["bits"]

    def raise_output(self, port, bits, name):
        # Output port also rises where the one-bit bits do
        if port not in self.module["ports"]:
            raise SystemExit(f"no output {port} to raise")
        raised = self.add_cell(name, "$or", {"A": self.module["ports"][port]["bits"], "B": bits})
        self.module["ports"][port]["bits"] = raised
        if port in self.module["netnames"]:
            self.module["netnames"][port]["bits"] = raised
        return raised

    def write(self, path):
        with open(path, "w") as handle:
            json.dump(self.design, handle)
