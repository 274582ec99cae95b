# Placed DEF and LEF reading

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
