# DEF and LEF reading

import re

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def read_lef_sizes(paths, directions=None):
    sizes = {}
    classes = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words[:1] == ["CLASS"] and pin is None:
                    classes[name] = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["PIN"]:
                    pin = words[1]
                elif name and pin and words[:1] == ["END"] and words[1:2] == [pin]:
                    pin = None
                elif name and pin and words[:1] == ["DIRECTION"] and directions is not None:
                    directions[(name, pin)] = words[1]
    return sizes, classes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "special_layers": set()}
    section = None
    statement = ""
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(n) for n in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
                elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+", stripped):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            _parse(design, section, statement.strip())
            statement = ""
    scale = 1.0 / design["dbu"]
    design["die"] = [value * scale for value in design["die"]]
    design["rows"] = [(x * scale, y * scale, count, step * scale) for x, y, count, step in design["rows"]]
    for component in design["components"].values():
        if component["location"]:
            component["location"] = tuple(value * scale for value in component["location"])
    for pin in design["pins"].values():
        if pin["location"]:
            pin["location"] = tuple(value * scale for value in pin["location"])
    design["blockages"] = [(kind, [value * scale for value in box]) for kind, box in design["blockages"]]
    return design


def _parse(design, section, statement):
    if section == "COMPONENTS":
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "status": placed.group(1) if placed else "UNPLACED",
            "location": (float(placed.group(2)), float(placed.group(3))) if placed else None,
            "orient": ORIENTATIONS.get(placed.group(4), placed.group(4)) if placed else None,
        }
    elif section == "PINS":
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "layers": layers,
            "special": "+ SPECIAL" in statement,
            "direction": direction.group(1) if direction else None,
            "location": (float(placed.group(2)), float(placed.group(3))) if placed else None,
        }
    elif section == "NETS":
        match = re.match(r"-\s+(\S+)", statement)
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
        design["nets"][match.group(1)] = {"terms": terms, "layers": layers}
    elif section == "SPECIALNETS":
        design["special_layers"] |= set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
    elif section == "BLOCKAGES":
        box = [float(n) for n in re.findall(r"-?\d+", statement.split("RECT", 1)[1])][:4]
        kind = "soft" if "SOFT" in statement else "placement" if "PLACEMENT" in statement else "routing"
        design["blockages"].append((kind, box))


WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class WiringError(ValueError):
    pass


class _Incomplete(Exception):
    pass


def read_wire_crossings(path, nets, layers, levels):
    # Map each of the nets that has wiring to the places (level, layer, x) where its wires on the
    # layers (every layer for None) meet the levels, which are y values in um. SPECIALNETS is not read.
    via_layers = {}
    dbu = None
    section = None
    declared = None
    reader = None
    number = 0
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue

            # Find the units, the DEF's own vias and the nets
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = float(words[3])
                elif words[0] in ("VIAS", "NETS") and words[1:2] and words[1].isdigit():
                    section = words[0]
                    if section == "NETS":
                        if dbu is None:
                            raise WiringError(f"line {number}: NETS before UNITS DISTANCE MICRONS")
                        declared = int(words[1])
                        reader = _WireReader(nets, layers, [(level, level * dbu) for level in levels],
                                             dbu, via_layers)
                continue
            if words[:2] == ["END", section]:
                if section == "NETS":
                    if reader.net is not None or reader.carry:
                        raise WiringError(f"line {number}: END NETS inside net {reader.net}")
                    if reader.count != declared:
                        raise WiringError(f"NETS declares {declared} nets, {reader.count} were read")
                    return reader.crossings
                section = None
                continue
            if section == "VIAS":
                if words[0] == "-" and "LAYERS" in words[:-3]:
                    index = words.index("LAYERS")
                    via_layers[words[1]] = (words[index + 1], words[index + 3])
                continue

            # Read a line of the nets
            try:
                reader.feed(words)
            except WiringError as error:
                raise WiringError(f"line {number}: {error}") from None
    if declared is None:
        raise WiringError("no NETS section")
    raise WiringError(f"NETS section not closed at line {number}")


class _WireReader:
    def __init__(self, nets, layers, levels, dbu, via_layers):
        self.nets = nets
        self.layers = layers
        self.levels = levels
        self.dbu = dbu
        self.via_layers = via_layers
        self.crossings = {}
        self.count = 0
        self.carry = None
        self.net = None

    def feed(self, words):
        if self.carry:
            words = self.carry + words
            self.carry = None
        index = 0
        while index < len(words):
            if self.net is None:
                if words[index] != "-":
                    raise WiringError(f"expected '- name', found '{words[index]}'")
                if index + 1 == len(words):
                    self.carry = words[index:]
                    return
                self.net = words[index + 1]
                self.wanted = self.net in self.nets
                self.state = "head"
                self.layer = None
                self.point = None
                index += 2
            elif not self.wanted:
                if ";" not in words[index:]:
                    return
                index = words.index(";", index) + 1
                self.net = None
                self.count += 1
            else:
                try:
                    index = self._step(words, index)
                except _Incomplete:
                    self.carry = words[index:]
                    return

    def _step(self, words, index):
        word = words[index]

        # End the net
        if word == ";":
            if self.state in ("+", "layer", "shape") or self.state == "wire" and self.point is None:
                raise WiringError(f"net {self.net} ends inside its wiring")
            self.net = None
            self.count += 1
            return index + 1

        # Take options, and wiring after ROUTED, FIXED, COVER or NOSHIELD
        if self.state == "+":
            if word in WIRING:
                self.state = "layer"
            elif word == "SHAPE" and self.layer is not None:
                self.state = "shape"
            else:
                self.state = "subnet" if word == "SUBNET" else "option"
            return index + 1
        if word == "+":
            self.state = "+"
            return index + 1
        if self.state == "head":
            return index + 1
        if self.state in ("option", "subnet"):
            if word == "NEW":
                raise WiringError(f"net {self.net} has NEW outside its wiring")
            if self.state == "subnet" and word in WIRING:
                self.state = "layer"
            return index + 1
        if self.state == "shape":
            self.state = "wire"
            return index + 1
        if self.state == "layer":
            if word in ("(", ")", "*") or _is_integer(word):
                raise WiringError(f"net {self.net} has no layer after its wiring keyword")
            self.crossings.setdefault(self.net, [])
            self.layer = word
            self.point = None
            self.state = "wire"
            return index + 1

        # Follow the path
        if word == "NEW":
            if self.point is None:
                raise WiringError(f"net {self.net} has a path without a point")
            self.state = "layer"
            return index + 1
        if word == "TAPER":
            return index + 1
        if word in ("TAPERRULE", "STYLE", "MASK"):
            if index + 2 > len(words):
                raise _Incomplete
            return index + 2
        if word == "(":
            point, index = self._point(words, index)
            if self.point is not None and self._kept():
                self._segment(self.point, point)
            self.point = point
            return index
        if word == "VIRTUAL":
            if index + 1 == len(words):
                raise _Incomplete
            self.point, index = self._point(words, index + 1)
            return index
        if word == "RECT":
            if index + 7 > len(words):
                raise _Incomplete
            box = words[index + 2:index + 6]
            if (self.point is None or words[index + 1] != "(" or words[index + 6] != ")"
                    or not all(_is_integer(value) for value in box)):
                raise WiringError(f"net {self.net} has a RECT that can't be read: {' '.join(words[index:index + 7])}")
            if self._kept():
                x, y = self.point
                x1, y1, x2, y2 = (int(value) for value in box)
                self._box(x + x1, y + y1, x + x2, y + y2)
            return index + 7
        if word in (")", "*") or _is_integer(word):
            raise WiringError(f"net {self.net} has '{word}' out of place in its wiring")
        if self.point is None:
            raise WiringError(f"net {self.net} has via {word} before any point")

        # Follow a via to its other layer
        # A path can go on after a via, on the via's other layer. Only the DEF's own vias give their
        # layers here, so a path that goes on after any other via is refused rather than guessed.
        if index + 1 == len(words):
            raise _Incomplete
        via = word
        index += 1
        if words[index] in ORIENTATIONS:
            if index + 1 == len(words):
                raise _Incomplete
            index += 1
        if words[index] == "(":
            layers = self.via_layers.get(via)
            if layers is None or self.layer not in layers:
                raise WiringError(f"net {self.net} goes on after via {via}, whose layers are unknown")
            self.layer = layers[1] if self.layer == layers[0] else layers[0]
        return index

    def _kept(self):
        return self.layers is None or self.layer in self.layers

    def _point(self, words, index):
        if words[index] != "(":
            raise WiringError(f"net {self.net} has '{words[index]}' where a point should be")
        end = index + 1
        while end < len(words) and words[end] != ")":
            end += 1
        if end == len(words):
            if end - index > 4:
                raise WiringError(f"net {self.net} has a point that can't be read: {' '.join(words[index:])}")
            raise _Incomplete
        values = words[index + 1:end]
        if len(values) not in (2, 3):
            raise WiringError(f"net {self.net} has a point that can't be read: {' '.join(words[index:end + 1])}")
        point = []
        for axis, value in enumerate(values[:2]):
            if value == "*" and self.point is not None:
                point.append(self.point[axis])
            elif _is_integer(value):
                point.append(int(value))
            else:
                raise WiringError(f"net {self.net} has a point that can't be read: {' '.join(words[index:end + 1])}")
        return tuple(point), end + 1

    def _segment(self, start, end):
        (x1, y1), (x2, y2) = start, end
        if y1 == y2:
            return
        for level, y in self.levels:
            if min(y1, y2) <= y <= max(y1, y2):
                x = x1 + (x2 - x1) * (y - y1) / (y2 - y1)
                self.crossings[self.net].append((level, self.layer, x / self.dbu))

    def _box(self, x1, y1, x2, y2):
        for level, y in self.levels:
            if min(y1, y2) <= y <= max(y1, y2):
                self.crossings[self.net].append((level, self.layer, (x1 + x2) / 2 / self.dbu))


def _is_integer(word):
    return word.lstrip("-").isdigit()
