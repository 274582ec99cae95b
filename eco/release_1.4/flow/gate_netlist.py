"""Gate netlists cut at their registers"""

import hashlib
import re

import numpy as np

STATEMENT_WORD = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_$]*|\\\S+)\s+([A-Za-z_][A-Za-z0-9_$]*|\\\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(")
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
NAME = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+")
SEQUENTIAL_FUNCTION = re.compile(r"\bI?QN?\b|int_|IQ")


def bare(name):
    """Net name as the DEF writes it: no escape, no space before a bit select"""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\s+", "", name)


class Liberty:
    """Pin directions and output functions of the library cells"""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            pins = {}
            sequential = bool(re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(", body))
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("\n    pin")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                chunk = body[bus.end():bus.end() + 2000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", chunk)
                pins[bus.group(1)] = (direction.group(1) if direction else "input", None)
            self.cells[name] = {"pins": pins, "sequential": sequential}

    def direction(self, cell, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        entry = self.cells[cell]["pins"].get(pin) or self.cells[cell]["pins"].get(base)
        return entry[0] if entry else None

    def function(self, cell, pin):
        entry = self.cells[cell]["pins"].get(pin)
        if not entry or entry[1] is None:
            return None
        if self.cells[cell]["sequential"] or SEQUENTIAL_FUNCTION.search(entry[1]):
            return None
        return entry[1]


def python_expression(function):
    """Liberty function to a Python expression on integer bit vectors"""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|").replace("'", "")
    text = re.sub(r"(?<![A-Za-z0-9_])1(?![A-Za-z0-9_])", "ONES", text)
    text = re.sub(r"(?<![A-Za-z0-9_])0(?![A-Za-z0-9_])", "ZERO", text)
    return text


class Netlist:
    """A flat view of a gate netlist: combinational gates between cut points

    Cut points are the primary inputs and the outputs of registers, latches, clock gates and
    macros, each named as INSTANCE/PIN (inputs by port name), so that the same register gets the
    same name in netlists of different stages.
    """

    def __init__(self, path, top, liberty, constants=None):
        self.liberty = liberty
        self.modules = self._parse(path)
        self.net_index = {}
        self.net_names = []
        self.instances = {}       # instance -> (cell, {pin: net})
        self.inputs = {}
        self.outputs = {}
        self.constants = constants or {}
        self._flatten(top, "", None)
        self.build()

    # Parsing
    def _parse(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = {}
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(3)
            ports = {}
            instances = []
            assigns = []
            for statement in self._statements(body):
                declaration = DECLARATION.match(statement)
                if declaration:
                    kind = declaration.group(1)
                    if kind == "wire":
                        continue
                    width = None
                    if declaration.group(2):
                        width = (int(declaration.group(3)), int(declaration.group(4)))
                    for port in declaration.group(5).split(","):
                        ports[bare(port)] = (kind, width)
                    continue
                if statement.lstrip().startswith("assign"):
                    left, right = statement.lstrip()[6:].split("=", 1)
                    assigns.append((left.strip(), right.strip()))
                    continue
                instance = STATEMENT_WORD.match(statement)
                if not instance:
                    raise ValueError(f"{path}: statement not understood: {statement[:120]}")
                cell, instance_name, connections = instance.groups()
                pins = {}
                starts = list(PIN.finditer(connections))
                for index, pin in enumerate(starts):
                    end = starts[index + 1].start() if index + 1 < len(starts) else len(connections)
                    expression = connections[pin.end():end].rstrip().rstrip(",").rstrip()
                    assert expression.endswith(")"), statement[:200]
                    pins[pin.group(1)] = expression[:-1].strip()
                instances.append((cell, bare(instance_name), pins))
            modules[name] = {"ports": ports, "instances": instances, "assigns": assigns}
        return modules

    @staticmethod
    def _statements(body):
        for line in body.split(";"):
            if line.strip():
                yield line

    def _bits(self, expression, module, prefix, port_map):
        """Net names, most significant first, of a connection expression"""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            names = []
            for item in NAME.findall(expression[1:-1]):
                names.extend(self._bits(item, module, prefix, port_map))
            return names
        constant = re.match(r"(\d+)'([bBhHdD])([0-9a-fA-F_]+)$", expression)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()])
            return ["1'b1" if (value >> bit) & 1 else "1'b0" for bit in reversed(range(width))]
        name = bare(expression)
        whole = re.match(r"(.*)\[(\d+):(\d+)\]$", name)
        if whole:
            high, low = int(whole.group(2)), int(whole.group(3))
            step = -1 if high >= low else 1
            return [self._local(f"{whole.group(1)}[{bit}]", module, prefix, port_map)
                    for bit in range(high, low + step, step)]
        port = self.modules[module]["ports"].get(name)
        if port and port[1]:
            high, low = port[1]
            step = -1 if high >= low else 1
            return [self._local(f"{name}[{bit}]", module, prefix, port_map) for bit in range(high, low + step, step)]
        return [self._local(name, module, prefix, port_map)]

    def _local(self, name, module, prefix, port_map):
        if name in ("1'b0", "1'b1"):
            return name
        if port_map is not None and name in port_map:
            return port_map[name]
        return prefix + name

    def _net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index

    def _flatten(self, module, prefix, port_map):
        definition = self.modules[module]
        if port_map is None:
            for port, (kind, width) in definition["ports"].items():
                bits = [port] if not width else [f"{port}[{bit}]" for bit in range(min(width), max(width) + 1)]
                for bit in bits:
                    net = self._net(bit)
                    if kind == "input":
                        self.inputs[bit] = net
                    else:
                        self.outputs[bit] = net
        for left, right in definition["assigns"]:
            targets = self._bits(left, module, prefix, port_map)
            sources = self._bits(right, module, prefix, port_map)
            for target, source in zip(targets, sources):
                self.instances[f"assign:{target}"] = ("BUF", {"A": self._net(source), "Y": self._net(target)})
        for cell, instance, pins in definition["instances"]:
            if cell in self.modules:
                child_ports = self.modules[cell]["ports"]
                child_map = {}
                for pin, expression in pins.items():
                    kind, width = child_ports[pin]
                    bits = self._bits(expression, module, prefix, port_map)
                    names = [pin] if not width else [f"{pin}[{bit}]" for bit in
                                                    (range(width[0], width[1] - 1, -1) if width[0] >= width[1]
                                                     else range(width[0], width[1] + 1))]
                    if len(bits) != len(names):
                        raise ValueError(f"{instance}.{pin}: {len(bits)} bits for {len(names)}")
                    child_map.update(zip(names, bits))
                self._flatten(cell, prefix + instance + "/", child_map)
                continue
            if cell not in self.liberty.cells:
                raise ValueError(f"cell {cell} of {instance} is not in the Liberty files")
            connections = {}
            for pin, expression in pins.items():
                bits = self._bits(expression, module, prefix, port_map)
                if not bits:
                    continue
                if len(bits) == 1:
                    connections[pin] = bits[0]
                else:
                    for offset, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{offset}]"] = bit
            self.instances[prefix + instance] = (cell, {pin: self._net(name) for pin, name in connections.items()})

    def build(self):
        """Drivers, loads, gates and cut points from the instances"""
        self.gates = []
        self.driver = {}
        self.loads = {}
        self.cuts = dict(self.inputs)
        self.renamed = getattr(self, "renamed", {})
        for full, (cell, nets) in self.instances.items():
            if cell == "BUF":
                self.driver[nets["Y"]] = (full, "Y")
                self.loads.setdefault(nets["A"], []).append((full, "A"))
                self.gates.append((full, cell, "Y", "A", nets["Y"], {"A": nets["A"]}))
                continue
            for pin, net in nets.items():
                if self.liberty.direction(cell, pin) == "output":
                    self.driver[net] = (full, pin)
                    function = self.liberty.function(cell, pin)
                    if function is None:
                        self.cuts[f"{self.renamed.get(full, full)}/{pin}"] = net
                    else:
                        inputs = {name: nets[name] for name in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function)
                                  if name in nets}
                        self.gates.append((full, cell, pin, function, net, inputs))
                else:
                    self.loads.setdefault(net, []).append((full, pin))
        self._cut_names = {cut: name for name, cut in self.cuts.items()}
        self._order()

    def _order(self):
        """Topological order of the gates; a loop is an error"""
        produced = {gate[4]: position for position, gate in enumerate(self.gates)}
        self.gate_of = produced
        state = {}
        order = []
        for start in range(len(self.gates)):
            if start in state:
                continue
            stack = [(start, 0)]
            while stack:
                position, phase = stack.pop()
                if phase == 0:
                    if position in state:
                        continue
                    state[position] = 1
                    stack.append((position, 1))
                    for net in self.gates[position][5].values():
                        source = produced.get(net)
                        if source is not None:
                            if state.get(source) == 1:
                                raise ValueError(f"combinational loop through {self.gates[source][0]}")
                            if source not in state:
                                stack.append((source, 0))
                else:
                    if state[position] == 1:
                        state[position] = 2
                        order.append(position)
        self.order = order

    # Simulation
    def simulate(self, words, probabilities, fixed=None):
        """Values of every net on words * 64 patterns

        Each cut point takes random bits from a generator seeded by its name, with the chance of a
        one set per word from the list of probabilities, so that the same cut in two netlists
        takes the same values. Nets that nothing drives stay zero.
        """
        fixed = dict(self.constants, **(fixed or {}))
        values = np.zeros((len(self.net_names), words), dtype=np.uint64)
        ones = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF))
        chance = np.array([probabilities[word % len(probabilities)] for word in range(words)])
        for name, net in self.cuts.items():
            if name in fixed:
                values[net] = ones if fixed[name] else 0
                continue
            values[net] = random_bits(name, words, chance)
        if "1'b1" in self.net_index:
            values[self.net_index["1'b1"]] = ones
        compiled = {}
        for position in self.order:
            instance, cell, pin, function, output, inputs = self.gates[position]
            key = function
            evaluate = compiled.get(key)
            if evaluate is None:
                names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function)))
                evaluate = eval(f"lambda {', '.join(['ONES', 'ZERO'] + names)}: {python_expression(function)}")
                compiled[key] = (evaluate, names)
                evaluate = compiled[key]
            function_of, names = evaluate
            arguments = [values[inputs[name]] if name in inputs else np.zeros(words, dtype=np.uint64)
                         for name in names]
            values[output] = function_of(ones, np.zeros(words, dtype=np.uint64), *arguments)
        return values

    # Cones
    def cone(self, nets, stops):
        """Gates between the nets and the stop nets or cut points, in topological order"""
        seen = set()
        gates = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in stops:
                continue
            position = self.gate_of.get(net)
            if position is None:
                continue
            gates.add(position)
            stack.extend(self.gates[position][5].values())
        rank = {position: order for order, position in enumerate(self.order)}
        return sorted(gates, key=rank.get)

    def cut_name(self, net):
        return self._cut_names.get(net)

    def edit(self, edits, renamed):
        """Apply the edits of a metal-only patch, and name cut points of renamed instances anew"""
        for number, words in edits:
            if words[0] == "net":
                if words[1] in self.net_index:
                    raise ValueError(f"edit {number}: net {words[1]} exists")
                self._net(words[1])
            elif words[0] == "disconnect":
                cell, pins = self.instances[words[1]]
                if words[2] not in pins:
                    raise ValueError(f"edit {number}: {words[1]} {words[2]} is open")
                del pins[words[2]]
            elif words[0] == "connect":
                cell, pins = self.instances[words[1]]
                if words[2] in pins:
                    raise ValueError(f"edit {number}: {words[1]} {words[2]} is connected")
                if words[3] not in self.net_index:
                    raise ValueError(f"edit {number}: no net {words[3]}")
                pins[words[2]] = self.net_index[words[3]]
            elif words[0] != "reroute":
                raise ValueError(f"edit {number}: unknown edit {words[0]}")
        self.renamed = dict(renamed)
        self.build()


def random_bits(name, words, chance):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)
    bits = generator.random((words, 64)) < chance[:, None]
    return np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(words)


def signature(values):
    return hashlib.sha1(values.tobytes()).digest()
