#!/usr/bin/env python3
"""Derive a metal-only patch from two synthesized netlists"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from itertools import product

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

PROBABILITIES = [0.5, 0.5, 0.1, 0.9, 0.03, 0.97, 0.005, 0.995]
REGISTER = re.compile(r"^sg13g2_s?df")


def log(message):
    print(f"patch derive: {message}", flush=True)


def registers(netlist):
    """Register instance -> (cell, D net, Q net)"""
    found = {}
    for instance, (cell, pins) in netlist.instances.items():
        if REGISTER.match(cell) and "D" in pins and "Q" in pins:
            found[instance] = (cell, pins["D"], pins["Q"])
    return found


class SignatureIndex:
    """Nets of a netlist by their simulated values, in both polarities"""

    def __init__(self, netlist, values, skip):
        self.netlist = netlist
        self.values = values
        self.table = {}
        for net, name in enumerate(netlist.net_names):
            if skip(name, net):
                continue
            self.table.setdefault(gate_netlist.signature(values[net]), []).append(net)

    def find(self, vector):
        same = self.table.get(gate_netlist.signature(vector), [])
        inverted = self.table.get(gate_netlist.signature(~vector), [])
        return [(net, False) for net in same] + [(net, True) for net in inverted]


# Proofs
def truth_rows(function, names):
    expression = gate_netlist.python_expression(function)
    rows = []
    for bits in product((0, 1), repeat=len(names)):
        scope = dict(zip(names, bits), ONES=1, ZERO=0)
        if eval(expression, {}, scope) & 1:
            rows.append("".join(str(bit) for bit in bits))
    return rows


def blif_cone(netlist, outputs, stops, prefix, cut_label):
    """BLIF lines of the gates behind the outputs, inputs named by cut_label(net)"""
    gates = netlist.cone(outputs, stops)
    lines = []
    inputs = set()
    produced = {netlist.gates[position][4] for position in gates}

    def name(net):
        if net in produced:
            return f"{prefix}n{net}"
        label = cut_label(netlist, net)
        inputs.add(label)
        return label

    for position in gates:
        instance, cell, pin, function, output, pins = netlist.gates[position]
        names = sorted(pins)
        rows = truth_rows(function, names)
        lines.append(".names " + " ".join([name(pins[pin_name]) for pin_name in names] + [f"{prefix}n{output}"]))
        if not names:
            lines.extend(["1"] if rows else [])
        else:
            lines.extend(f"{row} 1" for row in rows)
    return lines, inputs, {net: name(net) for net in outputs}


def prove(claims, work, tag, abc):
    """Prove each claim, a net of one netlist equal to a function of nets of another

    A claim is (netlist, net, other netlist, [other nets], rows), rows being the minterms of the
    function on the other nets. The cut points of both netlists carry their names (INSTANCE/PIN or
    port), so a register or port reached on both sides is one input of the miter. An answer other
    than UNSATISFIABLE is a failure.
    """
    os.makedirs(work, exist_ok=True)
    lines = []
    inputs = set()
    outputs = []
    for index, (first, first_net, second, second_nets, rows) in enumerate(claims):
        body, used, names = blif_cone(first, [first_net], set(), f"a{index}_", label_of)
        lines.extend(body)
        inputs |= used
        left = names[first_net]
        body, used, names = blif_cone(second, second_nets, set(), f"b{index}_", label_of)
        lines.extend(body)
        inputs |= used
        right = f"f{index}"
        lines.append(".names " + " ".join(names[net] for net in second_nets) + f" {right}")
        lines.extend(f"{row} 1" for row in rows)
        miter = f"miter{index}"
        lines.append(f".names {left} {right} {miter}")
        lines.extend(["10 1", "01 1"])
        outputs.append(miter)
    lines.append(".names " + " ".join(outputs) + " any")
    for index in range(len(outputs)):
        lines.append("-" * index + "1" + "-" * (len(outputs) - index - 1) + " 1")
    for label in sorted(inputs & set(CONSTANT_LABELS)):
        lines.append(f".names {label}")
        if CONSTANT_LABELS[label]:
            lines.append("1")
    inputs -= set(CONSTANT_LABELS)
    path = os.path.join(work, f"{tag}.blif")
    with open(path, "w") as handle:
        handle.write(".model miter\n")
        handle.write(".inputs " + " ".join(sorted(inputs)) + "\n")
        handle.write(".outputs any\n")
        handle.write("\n".join(lines) + "\n.end\n")
    started = time.time()
    try:
        result = subprocess.run([abc, "-q", f"read_blif {path}; strash; iprove"], capture_output=True, text=True,
                                timeout=600)
        answer = (result.stdout + result.stderr).strip().splitlines()
        code = result.returncode
    except subprocess.TimeoutExpired:
        answer, code = ["time-out after 600 s"], -1
    if code == 0 and any(line.startswith("UNSATISFIABLE") for line in answer):
        verdict = "UNSATISFIABLE"
    elif code == 0 and any(line.startswith("SATISFIABLE") for line in answer):
        verdict = "SATISFIABLE"
    else:
        verdict = "undecided"
    with open(os.path.join(work, f"{tag}.log"), "w") as handle:
        handle.write("\n".join(answer) + "\n")
    return verdict, time.time() - started, len(inputs)


CONSTANT_LABELS = {"c_const0": 0, "c_const1": 1}


def hold_constant(cut, value):
    CONSTANT_LABELS["c_" + re.sub(r"[^A-Za-z0-9_]", lambda match: f"_{ord(match.group()):02x}", cut)] = value


def label_of(netlist, net):
    cut = netlist.cut_name(net)
    if cut is not None:
        return "c_" + re.sub(r"[^A-Za-z0-9_]", lambda match: f"_{ord(match.group()):02x}", cut)
    name = netlist.net_names[net]
    if name in ("1'b0", "1'b1"):
        return "c_const" + name[-1]
    return "u_" + re.sub(r"[^A-Za-z0-9_]", lambda match: f"_{ord(match.group()):02x}", name)


def is_spare(name, prefix):
    return name.split("/")[-1].startswith(prefix)


def identity_rows(inverted):
    return ["0"] if inverted else ["1"]


# Logic nodes
# A node is ("tap", final net, inverted), ("register", name) for the output of a new register,
# or (spare type, input nodes) with the types of SPARE_TYPES.
SPARE_TYPES = {"inv": ("sg13g2_inv_1", ["A"], "Y"), "nand2": ("sg13g2_nand2_1", ["A", "B"], "Y"),
               "nor2": ("sg13g2_nor2_1", ["A", "B"], "Y"), "xor2": ("sg13g2_xor2_1", ["A", "B"], "X"),
               "aoi21": ("sg13g2_a21oi_1", ["A1", "A2", "B1"], "Y"),
               "oai21": ("sg13g2_o21ai_1", ["A1", "A2", "B1"], "Y"),
               "mux2": ("sg13g2_mux2_1", ["A0", "A1", "S"], "X"), "buf": ("sg13g2_buf_4", ["A"], "X")}



def inv(node):
    if node[0] == "inv":
        return node[1][0]
    if node[0] == "tap":
        return ("tap", node[1], not node[2])
    return ("inv", (node,))


def inverters(node, seen=None):
    """Inverter cells that a node needs, an inverted tap counting as one"""
    seen = set() if seen is None else seen
    if node in seen:
        return 0
    seen.add(node)
    if node[0] == "tap":
        return 1 if node[2] else 0
    if node[0] == "register":
        return 0
    return (node[0] == "inv") + sum(inverters(child, seen) for child in node[1])


def cheapest(*options):
    return min(options, key=lambda node: (inverters(node), size(node)))


def size(node, seen=None):
    seen = set() if seen is None else seen
    if node in seen or node[0] in ("tap", "register"):
        return 1 if node[0] == "tap" and node[2] and node not in seen else 0
    seen.add(node)
    return 1 + sum(size(child, seen) for child in node[1])


def and_of(a, b):
    return cheapest(inv(("nand2", (a, b))), ("nor2", (inv(a), inv(b))))


def or_of(a, b):
    return cheapest(("nand2", (inv(a), inv(b))), inv(("nor2", (a, b))))


def recipe(function, pins):
    """Spare nodes for one library function, from the nodes of its input pins"""
    text = re.sub(r"\s+", "", function)
    p = pins
    table = {
        "!(A)": lambda: inv(p["A"]),
        "A": lambda: p["A"],
        "!(A*B)": lambda: cheapest(("nand2", (p["A"], p["B"])), inv(and_of(p["A"], p["B"]))),
        "(A*B)": lambda: and_of(p["A"], p["B"]),
        "!(A+B)": lambda: cheapest(("nor2", (p["A"], p["B"])), inv(or_of(p["A"], p["B"]))),
        "(A+B)": lambda: or_of(p["A"], p["B"]),
        "(A^B)": lambda: ("xor2", (p["A"], p["B"])),
        "!(A^B)": lambda: cheapest(inv(("xor2", (p["A"], p["B"]))), ("xor2", (inv(p["A"]), p["B"]))),
        "!(!A_N*B)": lambda: inv(and_of(inv(p["A_N"]), p["B"])),
        "!(A+!B_N)": lambda: inv(or_of(p["A"], inv(p["B_N"]))),
        "!((A1*A2)+B1)": lambda: ("aoi21", (p["A1"], p["A2"], p["B1"])),
        "((A1*A2)+B1)": lambda: inv(("aoi21", (p["A1"], p["A2"], p["B1"]))),
        "!((A1+A2)*B1)": lambda: ("oai21", (p["A1"], p["A2"], p["B1"])),
        "(!S*A0)+(S*A1)": lambda: ("mux2", (p["A0"], p["A1"], p["S"])),
        "!(A*B*C)": lambda: inv(and_of(and_of(p["A"], p["B"]), p["C"])),
        "(A*B*C)": lambda: and_of(p["A"], and_of(p["B"], p["C"])),
        "!(A+B+C)": lambda: inv(or_of(p["A"], or_of(p["B"], p["C"]))),
        "(A+B+C)": lambda: or_of(p["A"], or_of(p["B"], p["C"])),
        "!(A*B*C*D)": lambda: inv(and_of(and_of(p["A"], p["B"]), and_of(p["C"], p["D"]))),
        "!(A+B+C+D)": lambda: inv(or_of(or_of(p["A"], p["B"]), or_of(p["C"], p["D"]))),
        "!((A1*A2)+(B1*B2))": lambda: inv(or_of(and_of(p["A1"], p["A2"]), and_of(p["B1"], p["B2"]))),
        "!((A1*A2)+(B1*B2)+C1)": lambda: inv(or_of(or_of(and_of(p["A1"], p["A2"]), and_of(p["B1"], p["B2"])),
                                                  p["C1"])),
        "!(!A_N*B*C)": lambda: inv(and_of(and_of(inv(p["A_N"]), p["B"]), p["C"])),
        "(A*B*C*D)": lambda: and_of(and_of(p["A"], p["B"]), and_of(p["C"], p["D"])),
        "(A+B+C+D)": lambda: or_of(or_of(p["A"], p["B"]), or_of(p["C"], p["D"])),
    }
    if text not in table:
        raise SystemExit(f"patch derive: FAIL, no spare recipe for the function {function}")
    return table[text]()


def function_of_two(rows, a, b):
    """Spare nodes for a function of two nodes, given by its minterms as 'ab' strings"""
    ones = set(rows)
    if len(ones) == 1:
        (row,) = ones
        first = a if row[0] == "1" else inv(a)
        second = b if row[1] == "1" else inv(b)
        return and_of(first, second)
    if len(ones) == 3:
        (row,) = {"00", "01", "10", "11"} - ones
        first = a if row[0] == "1" else inv(a)
        second = b if row[1] == "1" else inv(b)
        return inv(and_of(first, second))
    if ones == {"01", "10"}:
        return ("xor2", (a, b))
    if ones == {"00", "11"}:
        return cheapest(inv(("xor2", (a, b))), ("xor2", (inv(a), b)))
    if ones == {"10", "11"}:
        return a
    if ones == {"00", "01"}:
        return inv(a)
    if ones == {"01", "11"}:
        return b
    if ones == {"00", "10"}:
        return inv(b)
    raise ValueError(f"constant function {sorted(ones)}")


def sum_of_products(terms):
    """Spare nodes for an OR of ANDs of literals, a literal common to every product taken out first"""
    common = set(terms[0])
    for term in terms[1:]:
        common &= set(term)
    rest = [[literal for literal in term if literal not in common] for term in terms]
    inner = None
    if all(rest):
        for term in rest:
            node = term[0]
            for literal in term[1:]:
                node = and_of(node, literal)
            inner = node if inner is None else or_of(inner, node)
    result = inner
    for literal in sorted(common):
        result = literal if result is None else and_of(literal, result)
    return result


def expression(node, names):
    """Readable form of a spare node"""
    if node[0] == "tap":
        return ("!" if node[2] else "") + names[node[1]]
    if node[0] == "register":
        return node[1]
    return f"{node[0]}(" + ", ".join(expression(child, names) for child in node[1]) + ")"


# Derivation
def pair_functions(target, pool, limit):
    """Pairs of pool rows of which the target row is a function on every simulated pattern"""
    found = []
    count = len(pool)
    ones_target = target
    zeros_target = ~target
    for first in range(count):
        a = pool[first]
        rest = pool[first + 1:]
        consistent = np.ones(len(rest), dtype=bool)
        tables = []
        for value_a in (0, 1):
            mask_a = a if value_a else ~a
            for value_b in (0, 1):
                mask = (rest if value_b else ~rest) & mask_a
                has_one = (mask & ones_target).any(axis=1)
                has_zero = (mask & zeros_target).any(axis=1)
                consistent &= ~(has_one & has_zero)
                tables.append(has_one)
        for offset in np.nonzero(consistent)[0]:
            rows = [f"{value_a}{value_b}" for position, (value_a, value_b) in
                    enumerate(((0, 0), (0, 1), (1, 0), (1, 1))) if tables[position][offset]]
            if len(rows) in (0, 4) or sorted(rows) in (["10", "11"], ["00", "01"], ["01", "11"], ["00", "10"]):
                continue
            found.append((first, first + 1 + offset, rows))
            if len(found) >= limit:
                return found
    return found


def covers(target, values, limit):
    """Pairs of final nets, in either polarity, whose OR or AND gives the target on every pattern

    A net can be one half of an OR only where it implies the target, so only those nets are
    paired, the largest first. An AND is the OR of the complements.
    """
    found = []
    for kind, goal in (("or", target), ("and", ~target)):
        candidates = []
        for inverted in (False, True):
            outside = values & ~goal if not inverted else ~values & ~goal
            implies = ~outside.any(axis=1)
            for net in np.nonzero(implies)[0]:
                vector = ~values[net] if inverted else values[net]
                if vector.any():
                    candidates.append((int(np.unpackbits(vector.view(np.uint8)).sum()), int(net), inverted))
        candidates.sort(reverse=True)
        candidates = candidates[:limit]
        if not candidates:
            continue
        stack = np.array([~values[net] if inverted else values[net] for _, net, inverted in candidates])
        for position, (_, net, inverted) in enumerate(candidates):
            rest = goal & ~stack[position]
            if not rest.any():
                continue
            fits = ~((rest & ~stack[position + 1:]).any(axis=1))
            for offset in np.nonzero(fits)[0]:
                _, other, other_inverted = candidates[position + 1 + offset]
                found.append((kind, net, inverted, other, other_inverted))
                if len(found) >= 4:
                    return found
    return found


def count(vectors):
    return np.bitwise_count(vectors).sum(axis=-1, dtype=np.int64)


def products(target, values, terms, literals, beam):
    """A sum of at most `terms` products of at most `literals` final nets, equal to the target
    on every simulated pattern, or None

    Each product is grown literal by literal by a beam search that keeps the products with the most
    patterns of what is left of the target less those outside it, and a product is kept only when
    it lies inside the target. Literals are (row, inverted) into values.
    """
    outside = ~target
    left = target.copy()
    complements = ~values
    chosen = []
    for _ in range(terms):
        if not left.any():
            break
        partial = [((), np.full(target.shape, np.uint64(0xFFFFFFFFFFFFFFFF)))]
        best = None
        for _ in range(literals):
            grown = []
            for term, cover in partial:
                for inverted, rows in ((False, values), (True, complements)):
                    inside = count(rows & (cover & left))
                    spill = count(rows & (cover & outside))
                    good = np.nonzero(inside > 0)[0]
                    gain = good[np.lexsort((spill[good], -(inside[good] - spill[good])))][:beam]
                    pure = good[spill[good] == 0]
                    pure = pure[np.argsort(-inside[pure], kind="stable")][:beam]
                    for row in dict.fromkeys(list(gain) + list(pure)):
                        literal = (int(row), inverted)
                        if literal in term:
                            continue
                        grown.append((int(inside[row]), int(spill[row]), term + (literal,), rows[row] & cover))
            if not grown:
                break
            finished = [entry for entry in grown if entry[1] == 0]
            if finished:
                candidate = max(finished, key=lambda entry: entry[0])
                if best is None or candidate[0] > best[0]:
                    best = candidate
            grown.sort(key=lambda entry: (-(entry[0] - entry[1]), entry[1]))
            partial = [(entry[2], entry[3]) for entry in grown[:beam]]
        if best is None:
            return None
        chosen.append(best[2])
        left &= ~best[3]
    return chosen if not left.any() else None


def neighbourhood(final, taps, depth, fanout_limit):
    """Final nets within a few gates after the taps, through nets of small fanout"""
    loads = {}
    for position, gate in enumerate(final.gates):
        for net in gate[5].values():
            loads.setdefault(net, []).append(position)
    found = set(taps)
    front = set(taps)
    for _ in range(depth):
        following = set()
        for net in front:
            if len(loads.get(net, [])) > fanout_limit:
                continue
            for position in loads.get(net, []):
                output = final.gates[position][4]
                if output not in found:
                    following.add(output)
        found |= following
        front = following
    return found


class Deriver:
    def __init__(self, base, patched, final, arguments, work):
        self.base = base
        self.patched = patched
        self.final = final
        self.arguments = arguments
        self.work = work
        self.proofs = []
        self.held = set()
        self.slack = {}
        self.alternatives = {}
        self.check_only = arguments.check is not None

    def usable(self, net):
        """A final net may be tapped unless its wire reaches the held layers or its fanout is full"""
        return (self.final.net_names[net] not in self.held and
                len(self.final.loads.get(net, [])) < self.arguments.max_fanout)

    def claim(self, net, final_nets, rows, text):
        tag = f"claim{len(self.proofs)}"
        verdict, seconds, inputs = prove([(self.patched, net, self.final, final_nets, rows)], self.work, tag,
                                         self.arguments.abc)
        self.proofs.append({"claim": text, "verdict": verdict, "seconds": round(seconds, 2), "inputs": inputs,
                            "miter": f"proofs/{tag}.blif"})
        log(f"proof {tag}: {text}: {verdict} in {seconds:.2f} s, {inputs} inputs")
        return verdict == "UNSATISFIABLE"

    def run(self):
        arguments = self.arguments
        words = arguments.words
        log(f"simulating {words * 64} patterns on the three netlists")
        self.base_values = self.base.simulate(words, PROBABILITIES)
        self.patched_values = self.patched.simulate(words, PROBABILITIES)
        self.final_values = self.final.simulate(words, PROBABILITIES)
        base_registers = registers(self.base)
        self.patched_registers = registers(self.patched)
        final_registers = registers(self.final)
        self.new = sorted(name for name in self.patched_registers if name not in base_registers)
        self.removed = sorted(name for name in base_registers if name not in self.patched_registers)
        self.changed = sorted(name for name in self.patched_registers if name in base_registers and
                              not np.array_equal(self.patched_values[self.patched_registers[name][1]],
                                                 self.base_values[base_registers[name][1]]))
        log(f"{len(self.patched_registers)} registers in the patched netlist, {len(base_registers)} in the base: "
            f"{len(self.new)} new, {len(self.changed)} changed, {len(self.removed)} removed")
        for name in self.new:
            log(f"new register {name}")
        for name in self.changed:
            log(f"changed register {name}")
        missing = sorted(name for name in base_registers if name not in final_registers)
        if missing:
            raise SystemExit(f"patch derive: FAIL, {len(missing)} base registers are not in the final netlist, "
                             f"such as {missing[0]}")
        if self.removed:
            raise SystemExit(f"patch derive: FAIL, the patched netlist lacks {len(self.removed)} registers, "
                             f"such as {self.removed[0]}, and a metal-only patch removes no cell")
        if not self.new and not self.changed:
            raise SystemExit("patch derive: FAIL, no register of the patched netlist is new or changed")
        if self.check_only:
            return

        final = self.final

        def skip(name, net):
            driver = final.driver.get(net)
            if driver is None and final.cut_name(net) is None:
                return True
            if driver and (is_spare(driver[0], arguments.spare_prefix) or
                           final.instances[driver[0]][0].startswith("sg13g2_tie")):
                return True
            values = self.final_values[net]
            return not values.any() or not (~values).any()

        self.index = SignatureIndex(final, self.final_values, skip)
        self.cover_nets = np.array([net for nets in self.index.table.values() for net in nets if self.usable(net)])
        self.cover_values = self.final_values[self.cover_nets]
        self.skip = skip
        log(f"{sum(len(nets) for nets in self.index.table.values())} nets of the final netlist indexed")

        # First pass with single nets, whose taps set the neighbourhood for the second
        self.roots = {}
        for register in self.new + self.changed:
            self.memo = {}
            self.pool = None
            self.node(self.patched_registers[register][1], register, 0)
            taps = {node[1] for node in self.memo.values() if node and node[0] == "tap"}
            nearby = [net for net in neighbourhood(final, taps, arguments.depth, arguments.fanout)
                      if not skip(final.net_names[net], net) and self.usable(net)]
            self.pool = np.array(nearby[:arguments.pool])
            log(f"{register}: {len(taps)} nets tapped with single nets, {len(nearby)} final nets near them")
            self.memo = {}
            self.roots[register] = self.node(self.patched_registers[register][1], register, 0)
            log(f"{register}: {size(self.roots[register])} spare cells before placement: "
                f"{expression(self.roots[register], final.net_names)}")

    def node(self, net, register, gates):
        """Spare node of a patched net, from nets of the final netlist where they are proved equal"""
        if net in self.memo:
            return self.memo[net]
        patched = self.patched
        final = self.final
        cut = patched.cut_name(net)
        if cut is not None:
            owner = cut.rsplit("/", 1)[0]
            if cut in final.cuts:
                result = ("tap", final.cuts[cut], False)
            elif owner in self.new:
                result = ("register", owner)
            else:
                raise SystemExit(f"patch derive: FAIL, {cut} is neither in the final netlist nor a new register")
            self.memo[net] = result
            return result
        values = self.patched_values[net]
        name = patched.net_names[net]
        candidates = [entry for entry in self.index.find(values) if self.usable(entry[0])]
        candidates.sort(key=lambda entry: (-self.slack.get(final.net_names[entry[0]], 0.0), entry[1]))
        proven = []
        for final_net, inverted in candidates[:self.arguments.candidates]:
            text = f"{name} {'= !' if inverted else '= '}{final.net_names[final_net]}"
            if self.claim(net, [final_net], identity_rows(inverted), text):
                proven.append((final_net, inverted))
        if proven:
            self.alternatives[net] = proven
            result = ("tap", proven[0][0], proven[0][1])
            self.memo[net] = result
            return result
        if self.pool is not None and len(self.pool):
            pool_values = self.final_values[self.pool]
            for first, second, rows in pair_functions(values, pool_values, self.arguments.candidates):
                nets = [int(self.pool[first]), int(self.pool[second])]
                text = (f"{name} = f({final.net_names[nets[0]]}, {final.net_names[nets[1]]}) "
                        f"with minterms {','.join(rows)}")
                if self.claim(net, nets, rows, text):
                    result = function_of_two(rows, ("tap", nets[0], False), ("tap", nets[1], False))
                    self.memo[net] = result
                    return result
        for polarity in (False, True):
            if self.pool is None or not len(self.pool):
                break
            found = products(~values if polarity else values, self.final_values[self.pool], self.arguments.terms,
                             self.arguments.literals, self.arguments.beam)
            if not found:
                continue
            nets = sorted({int(self.pool[row]) for term in found for row, inverted in term})
            rows = []
            for bits in product((0, 1), repeat=len(nets)):
                value = dict(zip(nets, bits))
                result = any(all(value[int(self.pool[row])] ^ inverted for row, inverted in term)
                             for term in found)
                if result ^ polarity:
                    rows.append("".join(str(bit) for bit in bits))
            text = (f"{name} = {'!' if polarity else ''}(" + " | ".join(
                " & ".join(("!" if inverted else "") + final.net_names[int(self.pool[row])]
                           for row, inverted in term) for term in found) + ")")
            if self.claim(net, nets, rows, text):
                result = sum_of_products([[("tap", int(self.pool[row]), bool(inverted)) for row, inverted in term]
                                          for term in found])
                result = inv(result) if polarity else result
                self.memo[net] = result
                return result
        for kind, first, first_inverted, second, second_inverted in covers(values, self.cover_values,
                                                                            self.arguments.cover):
            first, second = int(self.cover_nets[first]), int(self.cover_nets[second])
            # Minterms on (first, second) of the OR or AND of the two literals
            rows = []
            for value_a, value_b in ((0, 0), (0, 1), (1, 0), (1, 1)):
                literal_a = value_a ^ first_inverted
                literal_b = value_b ^ second_inverted
                if (literal_a | literal_b) if kind == "or" else 1 - (literal_a | literal_b):
                    rows.append(f"{value_a}{value_b}")
            text = (f"{name} = f({final.net_names[first]}, {final.net_names[second]}) "
                    f"with minterms {','.join(rows)}")
            if self.claim(net, [first, second], rows, text):
                result = function_of_two(rows, ("tap", first, False), ("tap", second, False))
                self.memo[net] = result
                return result
        position = patched.gate_of.get(net)
        if position is None:
            raise SystemExit(f"patch derive: FAIL, {name} has no driver and no match")
        if gates > self.arguments.max_depth:
            raise SystemExit(f"patch derive: FAIL, the logic of {register} passed {self.arguments.max_depth} "
                             f"levels without reaching nets of the final netlist")
        instance, cell, pin, function, output, pins = patched.gates[position]
        children = {pin_name: self.node(input_net, register, gates + 1) for pin_name, input_net in pins.items()}
        result = recipe(function, children)
        if not np.array_equal(self.simulated(result), values):
            raise SystemExit(f"patch derive: FAIL, the spare cells for {instance} ({cell}) differ from it")
        self.memo[net] = result
        return result

    def simulated(self, node):
        """Simulated values of a spare node, the new registers taking their patched values"""
        if node[0] == "tap":
            values = self.final_values[node[1]]
            return ~values if node[2] else values
        if node[0] == "register":
            return self.patched_values[self.patched.cuts[node[1] + "/Q"]]
        inputs = [self.simulated(child) for child in node[1]]
        kind = node[0]
        if kind == "inv":
            return ~inputs[0]
        if kind == "buf":
            return inputs[0]
        if kind == "nand2":
            return ~(inputs[0] & inputs[1])
        if kind == "nor2":
            return ~(inputs[0] | inputs[1])
        if kind == "xor2":
            return inputs[0] ^ inputs[1]
        if kind == "aoi21":
            return ~((inputs[0] & inputs[1]) | inputs[2])
        if kind == "oai21":
            return ~((inputs[0] | inputs[1]) & inputs[2])
        if kind == "mux2":
            return (inputs[0] & ~inputs[2]) | (inputs[1] & inputs[2])
        raise ValueError(kind)


# Placement on spare cells
SPARE_NAME = re.compile(r"^(?P<module>.+_y\d+_x\d+)_(?P<function>nand2|nor2|xor2|aoi21|oai21|inv0|inv1|buf|mux2|flop0|flop1|diode)$")
TYPE_OF_FUNCTION = {"nand2": "nand2", "nor2": "nor2", "xor2": "xor2", "aoi21": "aoi21", "oai21": "oai21",
                    "inv0": "inv", "inv1": "inv", "buf": "buf", "mux2": "mux2", "flop0": "flop", "flop1": "flop",
                    "diode": "diode"}


def read_places(path):
    """Places (x, y in um, cell) and orientations of the DEF's components, and the DEF's units"""
    places = {}
    orientations = {}
    units = 1000
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(2))
                    orientations[name] = match.group(5)
    return places, orientations, units


def read_held(path, layers):
    """Nets of the DEF with wire or vias on the held layers"""
    held = set()
    pattern = re.compile(r"\b(" + "|".join(re.escape(layer) for layer in layers) + r")\b|\bVia4\w*|\bTopVia\w*")
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
            if name and name not in held and pattern.search(line):
                held.add(name)
    return held


def read_pin_boxes(lef_paths, cells):
    """Metal1 and Metal2 boxes of the signal pins of the named LEF macros, in um"""
    boxes = {}
    for path in lef_paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            if macro.group(1) not in cells:
                continue
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(2), re.M | re.S):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                rects = []
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer in ("Metal1", "Metal2"):
                        rects.append(tuple(float(word) for word in words[1:5]))
                pins[pin.group(1)] = rects
            boxes[macro.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    return boxes


def placed_box(rect, place, size):
    """A macro box moved to its place and orientation"""
    x, y, orientation = place
    width, height = size
    x0, y0, x1, y1 = rect
    if orientation in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orientation in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    return (x + x0, y + y0, x + x1, y + y1)


def covered_pins(def_path, units, pin_boxes, spare_prefix):
    """Spare pins under Metal1 or Metal2 wire or vias of nets other than the spare modules' own

    The patch routes a covering net anew where it may, and the router cannot reach a pin whose
    covering net must keep its wire, so the patch uses no cell with such a pin.
    """
    grid = {}
    for key, box in pin_boxes:
        for gx in range(int(box[0] // 10), int(box[2] // 10) + 1):
            for gy in range(int(box[1] // 10), int(box[3] // 10) + 1):
                grid.setdefault((gx, gy), []).append((key, box))
    covered = {}
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    half = {"Metal1": 0.09, "Metal2": 0.1}
    inside = False
    name = None
    with open(def_path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                continue
            if name is None or name.startswith(spare_prefix):
                continue
            words = stripped.split()
            if "ROUTED" in words:
                words = words[words.index("ROUTED"):]
            elif words[:1] == ["NEW"]:
                pass
            else:
                continue
            layer = words[1] if len(words) > 1 else None
            via = words[-1].rstrip(";") if not words[-1].startswith(")") else ""
            shapes = []
            points = []
            last = None
            for match in point.finditer(stripped):
                x = last[0] if match.group(1) == "*" else int(match.group(1)) / units
                y = last[1] if match.group(2) == "*" else int(match.group(2)) / units
                points.append((x, y))
                last = (x, y)
            if layer in half and len(points) >= 2:
                margin = half[layer]
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    shapes.append((min(x0, x1) - margin, min(y0, y1) - margin, max(x0, x1) + margin,
                                   max(y0, y1) + margin))
            if points and re.match(r"(?i)via[12]", via or ""):
                x, y = points[-1]
                shapes.append((x - 0.3, y - 0.3, x + 0.3, y + 0.3))
            for box in shapes:
                for gx in range(int(box[0] // 10), int(box[2] // 10) + 1):
                    for gy in range(int(box[1] // 10), int(box[3] // 10) + 1):
                        for key, pin_box in grid.get((gx, gy), []):
                            if box[0] < pin_box[2] and box[2] > pin_box[0] and box[1] < pin_box[3] and box[3] > pin_box[1]:
                                covered.setdefault(key, set()).add(name)
    return covered


def fixed_nets(final, held, spare_prefix, scan_enable="scan_en"):
    """Nets that a patch may not route anew: clock and scan enable trees, scan chain links, tie
    nets of other cells and nets with wire on the held layers"""
    fixed = set(held)
    names = final.net_names
    repeater = re.compile(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)\w*$")

    # Clock nets, back from every clock pin through repeaters and clock gates
    pending = [net for instance, (cell, pins) in final.instances.items() for pin, net in pins.items()
               if pin in ("CLK", "A_CLK")]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = final.driver.get(net)
        if driver:
            cell, pins = final.instances[driver[0]]
            if repeater.match(cell):
                pending.extend(value for key, value in pins.items() if key == "A")
            elif cell.startswith("sg13g2_") and "gcp" in cell:
                pending.extend(value for key, value in pins.items() if key == "CLK")
    fixed |= {names[net] for net in seen}

    # Scan enable tree
    pending = [final.inputs[scan_enable]] if scan_enable in final.inputs else []
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in final.loads.get(net, []):
            cell, pins = final.instances[instance]
            if repeater.match(cell):
                pending.extend(value for key, value in pins.items() if key in ("X", "Y"))
    fixed |= {names[net] for net in seen}

    # Chain links and tie nets of other cells
    scan_outputs = {net for port, net in final.outputs.items() if port.startswith("scan_out")}
    for net, loads in final.loads.items():
        driver = final.driver.get(net)
        spare = driver and driver[0].startswith(spare_prefix)
        if loads and all(pin == "SCD" for instance, pin in loads) and not spare:
            fixed.add(names[net])
        if driver and final.instances[driver[0]][0].startswith("sg13g2_tie") and not spare:
            fixed.add(names[net])
    for net in scan_outputs:
        fixed.add(names[net])
    return fixed


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Placer:
    """Takes spare cells for the nodes, nearest first, and writes the edits"""

    def __init__(self, final, places, arguments, covered=None):
        self.final = final
        self.places = places
        self.arguments = arguments
        self.free = {}
        covered = covered or {}
        blocked = {instance for instance, pin in covered}
        for name, (x, y, cell) in places.items():
            match = SPARE_NAME.match(name)
            if not match or not name.startswith(arguments.spare_prefix):
                continue
            kind = TYPE_OF_FUNCTION[match.group("function")]
            if kind == "flop":
                data = final.instances[name][1].get("D")
                if data is None or not final.net_names[data].startswith(arguments.spare_prefix):
                    continue
            elif kind != "diode":
                output = SPARE_TYPES[kind][2]
                if output in final.instances[name][1]:
                    continue
            if kind == "flop" and (name, "D") in covered or kind != "flop" and name in blocked:
                continue
            self.free.setdefault(kind, []).append(name)
        log(f"{len(blocked)} spare cells have a pin under another net's wire and are not used")
        log("free spare cells: " + ", ".join(f"{kind} {len(names)}" for kind, names in sorted(self.free.items())))

    def where(self, net):
        """Places of the pins of a final net"""
        points = []
        driver = self.final.driver.get(net)
        if driver and driver[0] in self.places:
            points.append(self.places[driver[0]][:2])
        for instance, pin in self.final.loads.get(net, [])[:50]:
            if instance in self.places:
                points.append(self.places[instance][:2])
        return points

    def take(self, kind, point):
        choices = self.free.get(kind, [])
        if not choices:
            raise SystemExit(f"patch derive: FAIL, no free spare {kind} left")
        best = min(choices, key=lambda name: abs(self.places[name][0] - point[0]) + abs(self.places[name][1] - point[1]))
        choices.remove(best)
        return best


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def materialize(roots, placer, final, arguments, derived):
    """Spare cells, nets and edits for the root nodes of the registers

    roots maps a register to (root node, destination instance, destination pin). Each node is
    placed at the middle of its inputs and its loads, and takes the nearest free spare cell of its
    type. A connection longer than the buffer length then gets a spare buffer beside its source,
    which drives every far load of that source.
    """
    # Nodes of the spare network, with inverted taps made inverter nodes
    def normal(node):
        if node[0] == "tap" and node[2]:
            return ("inv", (("tap", node[1], False),))
        if node[0] in ("tap", "register"):
            return node
        return (node[0], tuple(normal(child) for child in node[1]))

    order = []

    def visit(node):
        if node in order or node[0] == "tap":
            return
        if node[0] != "register":
            for child in node[1]:
                visit(child)
        order.append(node)

    destinations = {}
    for register, (root, instance, pin) in roots.items():
        root = normal(root)
        if root[0] == "tap" and instance is not None:
            root = ("buf", (root,))
        destinations[register] = root
        visit(root)
    for register in roots:
        if register in derived.new:
            visit(("register", register))

    # Desired places: each node at the middle of its inputs and its loads, refined a few times
    loads = {}
    for node in order:
        if node[0] == "register":
            loads.setdefault(destinations[node[1]], []).append(node)
            continue
        for child in node[1]:
            loads.setdefault(child, []).append(node)
    fixed = {}
    for register, (root, instance, pin) in roots.items():
        if instance is not None:
            fixed[destinations[register]] = placer.places[instance][:2]
    tap_points = {}
    for node in order:
        for child in ([] if node[0] == "register" else node[1]):
            if child[0] == "tap" and child not in tap_points:
                points = placer.where(child[1])
                tap_points[child] = points[0] if points else None

    def inputs_of(node):
        return [destinations[node[1]]] if node[0] == "register" else list(node[1])

    place = {}
    # Late inputs pull harder: a tap weighs more the less setup slack it has in the base, and a
    # node weighs as its latest input
    def weight_of_tap(node):
        slack = derived.slack.get(final.net_names[node[1]])
        return 1.0 if slack is None else 1.0 + 2.0 * max(0.0, 1.5 - slack)

    weight = {}
    for node in order:
        children = inputs_of(node) if node[0] != "register" else []
        weights = [weight_of_tap(child) if child[0] == "tap" else weight.get(child, 1.0) for child in children]
        weight[node] = max(weights, default=1.0)
    for _ in range(12):
        for node in order:
            points = []
            for child in inputs_of(node):
                point = tap_points.get(child) if child[0] == "tap" else place.get(child)
                if point:
                    share = weight_of_tap(child) if child[0] == "tap" else weight.get(child, 1.0)
                    points.append((point, share))
            for consumer in loads.get(node, []):
                if consumer in place:
                    points.append((place[consumer], weight[node]))
            if node in fixed:
                points.append((fixed[node], 2.0 * weight[node]))
            if points:
                total = sum(share for point, share in points)
                place[node] = (sum(point[0] * share for point, share in points) / total,
                               sum(point[1] * share for point, share in points) / total)

    # Cells, each node taking the nearest free cell of its type
    cells = {}
    for node in order:
        kind = "flop" if node[0] == "register" else node[0]
        cells[node] = placer.take(kind, place[node])
        place[node] = placer.places[cells[node]][:2]

    # Connections: (cell, pin, source) with the source a node
    edits = []
    nets = {}
    counter = [0]

    def new_net():
        counter[0] += 1
        name = f"{arguments.net_prefix}_{counter[0]}"
        edits.append(["net", name])
        return name

    def net_of(node):
        if node[0] == "tap":
            return final.net_names[node[1]]
        if node[0] == "register":
            return final.net_names[final.instances[cells[node]][1]["Q"]]
        if node not in nets:
            nets[node] = new_net()
        return nets[node]

    def source_point(node, sink):
        if node[0] == "tap":
            points = placer.where(node[1])
            return min(points, key=lambda point: distance(point, sink)) if points else sink
        return place[node]

    connections = []
    for node in order:
        if node[0] == "register":
            continue
        library_cell, pins, output = SPARE_TYPES[node[0]]
        for pin, child in zip(pins, node[1]):
            connections.append((cells[node], pin, child, place[node], True))
    for register, (root, instance, pin) in roots.items():
        if register in derived.new:
            flop = ("register", register)
            connections.append((cells[flop], "D", destinations[register], place[flop], True))
        else:
            connections.append((instance, pin, destinations[register], placer.places[instance][:2], False))

    # Buffers for long connections, one beside each source for all its far loads
    far = {}
    for index, (cell, pin, child, point, spare) in enumerate(connections):
        start = source_point(child, point)
        if distance(start, point) > arguments.buffer_length:
            far.setdefault(child, []).append(index)
    buffers = {}
    for child, indices in far.items():
        start = source_point(child, centroid([connections[index][3] for index in indices]))
        cell = placer.take("buf", start)
        buffers[child] = cell
        place[("buf", (child,), cell)] = placer.places[cell][:2]
        log(f"buffer {cell} for {len(indices)} far loads of {net_of(child)}")

    # Edits
    for node in order:
        if node[0] == "register":
            continue
        edits.append(["connect", cells[node], SPARE_TYPES[node[0]][2], net_of(node)])
    buffer_nets = {}
    for child, cell in buffers.items():
        buffer_nets[child] = new_net()
        edits.append(["connect", cell, "X", buffer_nets[child]])
        edits.append(["disconnect", cell, "A"])
        edits.append(["connect", cell, "A", net_of(child)])
    spans = []
    for index, (cell, pin, child, point, spare) in enumerate(connections):
        if child in far and index in far[child]:
            net = buffer_nets[child]
            start = placer.places[buffers[child]][:2]
            spans.append((distance(source_point(child, start), start), f"{net_of(child)} to {buffers[child]} A"))
            spans.append((distance(start, point), f"{net} to {cell} {pin}, driven by {buffers[child]}"))
            edits.append(["disconnect", cell, pin])
            edits.append(["connect", cell, pin, net])
            continue
        else:
            net = net_of(child)
            start = source_point(child, point)
        spans.append((distance(start, point), f"{net} to {cell} {pin}"))
        edits.append(["disconnect", cell, pin])
        edits.append(["connect", cell, pin, net])
    for cell in buffers.values():
        cells[("buf", cell)] = cell
    return edits, cells, place, spans


def walk(node):
    """Every node below a node, itself included"""
    found = [node]
    if node[0] not in ("tap", "register"):
        for child in node[1]:
            found.extend(walk(child))
    return found


def verify(derived, final, edits, renamed, arguments, work):
    """Prove the patched final netlist's new and changed registers equal to the patched RTL's"""
    patched = derived.patched
    numbered = [(number, words) for number, words in enumerate(edits, 1)]
    final.edit(numbered, renamed)
    results = []
    final_registers = registers(final)
    claims = []
    for register in derived.new + derived.changed:
        target = next((spare for spare, name in renamed.items() if name == register), register)
        claims.append((register, target))
    for register, target in claims:
        text = f"{register} D = {target} D after the edits"
        verdict, seconds, inputs = prove([(patched, derived.patched_registers[register][1], final,
                                           [final_registers[target][1]], ["1"])], work,
                                         f"register{len(results)}", arguments.abc)
        log(f"proof register{len(results)}: {text}: {verdict} in {seconds:.2f} s, {inputs} inputs")
        results.append({"claim": text, "verdict": verdict, "seconds": round(seconds, 2), "inputs": inputs,
                        "miter": f"proofs/register{len(results)}.blif"})

    # Every register and output port on the simulated patterns
    patched_values = derived.patched_values
    final_values = final.simulate(arguments.words, PROBABILITIES)
    differ = []
    compared = 0
    by_name = {renamed.get(name, name): entry for name, entry in final_registers.items()}
    for name, (cell, data, output) in derived.patched_registers.items():
        if name not in by_name:
            differ.append(f"register {name} is not in the patched final netlist")
            continue
        compared += 1
        if not np.array_equal(patched_values[data], final_values[by_name[name][1]]):
            differ.append(f"register {name} D differs")
    for port, net in patched.outputs.items():
        if port.startswith("scan_out") or port not in final.outputs:
            continue
        compared += 1
        if not np.array_equal(patched_values[net], final_values[final.outputs[port]]):
            differ.append(f"output {port} differs")
    log(f"simulation of {arguments.words * 64} patterns: {compared} registers and outputs compared, "
        f"{len(differ)} differ")
    for line in differ[:20]:
        log(f"  {line}")
    return results, compared, differ


def read_slack(path):
    """Slow-corner setup slack of each net in a tap report"""
    slack = {}
    row = re.compile(r"^(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\d+ of \d+")
    with open(path) as handle:
        for line in handle:
            match = row.match(line)
            if match:
                slack[match.group(1).replace("\\", "")] = float(match.group(2))
    if not slack:
        raise SystemExit(f"patch derive: FAIL, no net rows in {path}")
    return slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the base RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--final", required=True, help="final netlist of the base layout")
    parser.add_argument("--final-def", required=True, help="final DEF of the base layout, for places")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the spare pins")
    parser.add_argument("--top", default="fsync")
    parser.add_argument("--constant", action="append", default=["scan_en=0"],
                        help="port held at a value, as NAME=0 or NAME=1")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--net-prefix", default="patch")
    parser.add_argument("--words", type=int, default=64, help="64-pattern words to simulate")
    parser.add_argument("--candidates", type=int, default=6, help="final nets or pairs proved for each net")
    parser.add_argument("--depth", type=int, default=4, help="gates after the taps searched for pairs and products")
    parser.add_argument("--fanout", type=int, default=8, help="largest fanout followed in that search")
    parser.add_argument("--pool", type=int, default=1500, help="most final nets searched for pairs")
    parser.add_argument("--max-depth", type=int, default=12)
    parser.add_argument("--cover", type=int, default=300, help="largest implying nets paired for an OR or AND")
    parser.add_argument("--terms", type=int, default=3, help="most products in a sum of products of final nets")
    parser.add_argument("--literals", type=int, default=3, help="most final nets in one product")
    parser.add_argument("--beam", type=int, default=12, help="products kept at each step of their search")
    parser.add_argument("--buffer-length", type=float, default=400.0, help="longest connection without a buffer, um")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--edits", help="edit file to write")
    parser.add_argument("--map", required=True, help="spare flop map to write, or to read with --check")
    parser.add_argument("--check", help="edit file to check against the netlists instead of deriving one")
    parser.add_argument("--taps", help="list of the tapped nets of the base layout to write, one a line")
    parser.add_argument("--candidates-out", help="list of every final net proved equal to a patched net, to write")
    parser.add_argument("--tap-slack", help="log of the tap report, whose slow-corner setup slack orders equal nets")
    parser.add_argument("--max-fanout", type=int, default=8, help="fanout limit that a tap must stay under")
    parser.add_argument("--held", nargs="+", default=["Metal5", "TopMetal1", "TopMetal2"],
                        help="layers that the patch must leave alone")
    parser.add_argument("--out", required=True, help="folder for the report and the proofs")
    arguments = parser.parse_args()
    if not arguments.check and not arguments.edits:
        parser.error("--edits or --check is needed")

    os.makedirs(arguments.out, exist_ok=True)
    work = os.path.join(arguments.out, "proofs")
    constants = {}
    for item in arguments.constant:
        name, value = item.split("=")
        constants[name] = int(value)
        hold_constant(name, int(value))

    liberty = gate_netlist.Liberty(arguments.liberty)
    netlists = {}
    for role in ("base", "patched", "final"):
        started = time.time()
        netlists[role] = gate_netlist.Netlist(getattr(arguments, role), arguments.top, liberty, constants)
        log(f"read {role} netlist {getattr(arguments, role)}: {len(netlists[role].gates)} gates, "
            f"{len(netlists[role].cuts)} cut points, {time.time() - started:.0f} s")
    final = netlists["final"]
    derived = Deriver(netlists["base"], netlists["patched"], final, arguments, work)
    derived.held = read_held(arguments.final_def, arguments.held)
    log(f"{len(derived.held)} nets of {arguments.final_def} reach {' '.join(arguments.held)} and are not tapped")
    if arguments.tap_slack:
        derived.slack = read_slack(arguments.tap_slack)
        log(f"setup slack of {len(derived.slack)} nets read from {arguments.tap_slack}")
    derived.run()

    # Check a written edit file instead of deriving one
    if arguments.check:
        edits = [line.split("#")[0].split() for line in open(arguments.check)]
        edits = [[word.replace("\\", "") for word in words] for words in edits if words]
        renamed = {}
        for line in open(arguments.map):
            words = line.split("#")[0].split()
            if words:
                renamed[words[0]] = words[1]
        results, compared, differ = verify(derived, final, edits, renamed, arguments, work)
        failed = [entry for entry in results if entry["verdict"] != "UNSATISFIABLE"]
        if failed or differ:
            print(f"patch derive: FAIL, {arguments.check}: {len(failed)} register proofs fail and "
                  f"{len(differ)} simulated points differ")
            sys.exit(1)
        print(f"patch derive: pass, {arguments.check} with {arguments.map}: {len(results)} registers proved")
        return

    # Place the logic on spare cells
    places, places_orientation, def_units = read_places(arguments.final_def)
    spare_cells = {cell for name, (x, y, cell) in places.items() if name.startswith(arguments.spare_prefix)}
    macros = read_pin_boxes(arguments.lef, spare_cells)
    pin_boxes = []
    for name, (x, y, cell) in places.items():
        if name.startswith(arguments.spare_prefix) and cell in macros:
            width, height, pins = macros[cell]
            orientation = places_orientation[name]
            for pin, rects in pins.items():
                for rect in rects:
                    pin_boxes.append(((name, pin), placed_box(rect, (x, y, orientation), (width, height))))
    covered = covered_pins(arguments.final_def, def_units, pin_boxes, arguments.spare_prefix)
    fixed = fixed_nets(final, derived.held, arguments.spare_prefix)
    covered = {key: nets & fixed for key, nets in covered.items() if nets & fixed}
    for (instance, pin), nets in sorted(covered.items()):
        log(f"spare pin {instance} {pin} lies under {', '.join(sorted(nets))}")
    placer = Placer(final, places, arguments, covered)
    roots = {}
    for register in derived.new:
        roots[register] = (derived.roots[register], None, None)
    for register in derived.changed:
        roots[register] = (derived.roots[register], register, "D")
    edits, cells, place, spans = materialize(roots, placer, final, arguments, derived)
    renamed = {cells[("register", register)]: register for register in derived.new}
    spans.sort(reverse=True)
    for length, text in spans:
        log(f"span {length:7.1f} um  {text}")
    long_spans = [text for length, text in spans if length > arguments.buffer_length and "driven by" not in text]

    # Check the edits by proof and simulation
    results, compared, differ = verify(derived, final, edits, renamed, arguments, work)

    write_outputs(arguments, derived, netlists, edits, cells, place, renamed, results, compared, differ, spans)
    failed = [entry for entry in results if entry["verdict"] != "UNSATISFIABLE"]
    if failed or differ:
        print(f"patch derive: FAIL, {len(failed)} register proofs fail and {len(differ)} simulated points differ")
        sys.exit(1)
    if long_spans:
        print(f"patch derive: FAIL, {len(long_spans)} connections over {arguments.buffer_length} um without a buffer, "
              f"such as {long_spans[0]}")
        sys.exit(1)
    print(f"patch derive: pass, {len(edits)} edits in {arguments.edits}, {len(results)} registers proved")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def write_outputs(arguments, derived, netlists, edits, cells, place, renamed, results, compared, differ, spans):
    final = netlists["final"]
    digests = [(role, digest(getattr(arguments, role))) for role in ("base", "patched", "final", "final_def")]
    with open(arguments.edits, "w") as handle:
        handle.write("# Metal-only patch, generated by flow/patch_derive.py (make patch-derive); do not edit by hand\n")
        for role, value in digests:
            handle.write(f"# {role.replace('_', ' ')} sha256 {value}\n")
        for register in derived.new + derived.changed:
            handle.write(f"# {'new' if register in derived.new else 'changed'} register {register}\n")
        for words in edits:
            handle.write(" ".join(def_name(word) for word in words) + "\n")
    if arguments.candidates_out:
        names = sorted({final.net_names[final_net] for proven in derived.alternatives.values()
                        for final_net, inverted in proven})
        with open(arguments.candidates_out, "w") as handle:
            handle.write("".join(def_name(name) + "\n" for name in names))
    if arguments.taps:
        created = {words[1] for words in edits if words[0] == "net"}
        tapped = sorted({words[3] for words in edits if words[0] == "connect" and words[3] not in created})
        with open(arguments.taps, "w") as handle:
            handle.write("".join(def_name(net) + "\n" for net in tapped))
    with open(arguments.map, "w") as handle:
        handle.write("# Used spare flops and their registers, generated by flow/patch_derive.py\n")
        for spare, register in sorted(renamed.items()):
            handle.write(f"{spare} {register}\n")
    report = {"new": derived.new, "changed": derived.changed, "proofs": derived.proofs, "registers": results,
              "simulated": {"patterns": arguments.words * 64, "compared": compared, "differ": differ},
              "cells": {cell: {"node": node[0]} for node, cell in cells.items()},
              "spans": [{"um": round(length, 1), "connection": text} for length, text in spans]}
    with open(os.path.join(arguments.out, "derive.json"), "w") as handle:
        json.dump(report, handle, indent=1)


if __name__ == "__main__":
    main()
