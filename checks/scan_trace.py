# Scan chain trace of a gate netlist
import re
from collections import defaultdict

SCAN_FLOP = re.compile(r"sg13g2_sdfr\w+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(\w+)\s*;", re.M)
MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)


def cell_outputs(models_text):
    outputs = {}
    for name, _, body in MODULE.findall(models_text):
        outputs[name] = {port for direction, port in PORT_DECLARATION.findall(body) if direction == "output"}
    return outputs


class Netlist:
    def __init__(self, netlist_text, outputs):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        top = netlist_text.find(");")
        for cell, name, body in INSTANCE.findall(netlist_text, top + 2):
            if cell not in outputs:
                raise ValueError(f"no model for cell {cell} of {name}")
            name = name.lstrip("\\")
            pins = {pin: net.lstrip("\\") for pin, net in CONNECTION.findall(body)}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if not net or net.startswith("{"):
                    continue
                if pin in outputs[cell]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def scan_flops(self):
        return [name for name, cell in self.cells.items() if SCAN_FLOP.match(cell)]

    def forward(self, net, inverted):
        """Scan inputs and ports reached from a net through buffers and inverters"""
        reached = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                reached.append((net, inverted))
            for name, pin in self.loads.get(net, []):
                cell = self.cells[name]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    reached.append((name, inverted))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((self.pins[name]["X"], inverted))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((self.pins[name]["Y"], not inverted))
        return reached

    def source(self, net):
        """Port or cell pin behind a net, through buffers and inverters"""
        inverted = False
        # The bound only stops a loop of buffers; repair in the route and change stages left
        # buffer chains on the scan enable over 64 deep.
        for _ in range(len(self.cells)):
            if net not in self.driver:
                return net, inverted
            name, pin = self.driver[net]
            cell = self.cells[name]
            if BUFFER.match(cell):
                net = self.pins[name]["A"]
            elif INVERTER.match(cell):
                net = self.pins[name]["A"]
                inverted = not inverted
            else:
                return f"{name}/{pin}", inverted
        return None, inverted

    def trace_chain(self, index):
        """Scan flops from scan_in[index] to scan_out[index] and the chain's inversion"""
        end = f"scan_out[{index}]"
        chain = []
        members = set()
        nets = [(f"scan_in[{index}]", False)]
        while True:
            reached = []
            for net, inverted in nets:
                reached += self.forward(net, inverted)
            if not reached:
                raise ValueError(f"chain {index}: nothing reached after {len(chain)} flops")
            if len(reached) > 1:
                names = ", ".join(name for name, _ in reached[:4])
                raise ValueError(f"chain {index}: forks after {len(chain)} flops into {names}")
            name, inverted = reached[0]
            if name == end:
                return chain, inverted
            if name.startswith("scan_out["):
                raise ValueError(f"chain {index}: ends on {name}")
            if name in members:
                raise ValueError(f"chain {index}: loops back to {name}")
            chain.append(name)
            members.add(name)
            pins = self.pins[name]
            nets = [(pins["Q"], inverted)]
            if "Q_N" in pins:
                nets.append((pins["Q_N"], not inverted))
