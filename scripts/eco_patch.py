#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

CELL_CLASS = re.compile(r"^([A-Z][A-Z0-9]*?)x\d+(?:p\d+)?[A-Za-z]*_ASAP7_75t_(?:L|R|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bh][0-9a-fA-F]+|\d+|[()\[\]{},;.:]")


def cell_class(master):
    match = CELL_CLASS.match(master)
    return match.group(1) if match else master


def is_register(master):
    return cell_class(master) in ("DFFHQN", "SDFH", "DFFHQ")


def odb_name(token):
    # Escaped Verilog names keep their brackets as characters, which the database escapes.
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


# LIBRARY
def read_lef(paths):
    directions = defaultdict(dict)
    blocks = set()
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                directions[master][pin] = words[1]
            elif words[0] == "CLASS" and words[1] == "BLOCK" and master:
                blocks.add(master)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions, blocks


# DESIGNS
class Design:
    def __init__(self, directions, blocks):
        self.directions = directions
        self.blocks = blocks
        self.masters = {}
        self.pins = defaultdict(dict)                 # instance -> pin -> net
        self.loads = defaultdict(list)                # net -> [(instance, pin)]
        self.driver = {}                              # net -> (instance, pin)
        self.inputs = set()
        self.outputs = set()
        self.port_loads = set()
        self.location = {}
        self.units = 1000

    def add(self, inst, master, pin, net):
        self.pins[inst][pin] = net
        if net is None:
            return
        if self.directions[master].get(pin) == "OUTPUT":
            self.driver[net] = (inst, pin)
        else:
            self.loads[net].append((inst, pin))


def read_verilog(path, directions, blocks):
    design = Design(directions, blocks)
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0

    def net_at(index):
        name = odb_name(tokens[index])
        if tokens[index + 1] == "[":
            return f"{name}[{tokens[index + 2]}]", index + 4
        return name, index + 1

    while position < len(tokens):
        word = tokens[position]
        if word in ("input", "output"):
            position += 1
            low = high = None
            if tokens[position] == "[":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position]
                    bits = [name] if high is None else [f"{name}[{i}]" for i in range(low, high + 1)]
                    (design.inputs if word == "input" else design.outputs).update(bits)
                position += 1
        elif word in ("module", "wire"):
            while tokens[position] != ";":
                position += 1
        elif word in ("endmodule", ";"):
            pass
        elif word in directions or word in blocks:
            master = word
            inst = odb_name(tokens[position + 1])
            design.masters[inst] = master
            position += 3
            while tokens[position] != ")" or tokens[position + 1] != ";":
                if tokens[position] != ".":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == "{":
                    nets = []
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        net, position = net_at(position)
                        nets.append(net)
                    position += 2
                    for bit, net in enumerate(reversed(nets)):
                        design.add(inst, master, f"{pin}[{bit}]", net)
                elif tokens[position] == ")":
                    design.add(inst, master, pin, None)
                    position += 1
                else:
                    net, position = net_at(position)
                    design.add(inst, master, pin, net)
                    position += 1
            position += 1
        position += 1
    for name in design.inputs:
        design.driver.setdefault(name, ("PORT", name))
    return design


def read_def(path, directions, blocks):
    design = Design(directions, blocks)
    section = None
    net = None
    wiring = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design.units = int(words[3])
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                design.masters[words[1]] = words[2]
                if "(" in words:
                    at = words.index("(")
                    design.location[words[1]] = (int(words[at + 1]), int(words[at + 2]))
            elif section == "PINS" and words[0] == "-":
                pin = words[1]
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
                (design.inputs if direction == "INPUT" else design.outputs).add(pin)
            elif section == "NETS":
                # Connections come first, and the wiring after the first '+'.
                if words[0] == "-":
                    net = words[1]
                    wiring = False
                if wiring:
                    continue
                if "+" in words:
                    wiring = True
                    line = line[:line.index("+")]
                for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    inst, pin = match.groups()
                    if inst == "PIN":
                        if pin in design.inputs:
                            design.driver[net] = ("PORT", pin)
                        else:
                            design.port_loads.add(net)
                        continue
                    design.add(inst, design.masters[inst], pin, net)
    return design


# SIGNATURES
# A net's signature is its value over random patterns given to every register output, macro output and
# input port, which keep their names in both syntheses and in the layout. Each block of patterns has its
# own density of ones, so that wide conditions such as equal addresses are met too. Equal signatures
# stand for equal functions, and the equivalence proof checks the patched layout afterwards. A net that
# is almost constant over the patterns is never taken as equal to another.
PATTERN_BITS = 1024
DENSITIES = (2, 2, 3, -3, 5, -5, 1, 4)              # share of ones 1 - 2**-n for n > 0, 2**n for n < 0
WIDTH = PATTERN_BITS * len(DENSITIES)
MASK = (1 << WIDTH) - 1
RARE = 64
RESUB_DEPTH = 6                                     # gate levels of an old next-state cone in the pool


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as source:
            for line in source:
                match = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    if match.group(1) == "cell":
                        cell = vt_free(match.group(2))
                    else:
                        pin = match.group(2)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    if re.search(r"\bI?QN?\b", expression):
                        continue
                    functions.setdefault(cell, {})[pin] = compile_function(expression)
    return functions


def vt_free(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


def compile_function(expression):
    if expression.strip() in ("0", "1"):
        value = MASK if expression.strip() == "1" else 0
        return lambda values: value
    body = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    body = re.sub(r"[A-Za-z_]\w*", lambda match: f"values['{match.group(0)}']", body)
    return eval(f"lambda values: ({body}) & {MASK}")


def leaf_value(name):
    generator = random.Random(name)
    value = 0
    for index, density in enumerate(DENSITIES):
        block = generator.getrandbits(PATTERN_BITS)
        for _ in range(abs(density) - 1):
            other = generator.getrandbits(PATTERN_BITS)
            block = block | other if density > 0 else block & other
        value |= block << (index * PATTERN_BITS)
    return value


class Signatures:
    def __init__(self, functions):
        self.functions = functions

    def of(self, design, cache, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            value, pending = self.value(design, cache, current)
            if pending:
                stack.extend(pending)
                continue
            cache[current] = value
            stack.pop()
        return cache[net]

    def value(self, design, cache, net):
        if net in ("1'b0", "1'b1"):
            return (MASK if net == "1'b1" else 0), []
        if net not in design.driver:
            return leaf_value(f"undriven {net}"), []
        inst, pin = design.driver[net]
        if inst == "PORT":
            return leaf_value(f"port {pin}"), []
        master = design.masters[inst]
        function = self.functions.get(vt_free(master), {}).get(pin)
        if function is None:
            return leaf_value(f"source {inst} {pin}"), []
        inputs = {name: other for name, other in design.pins[inst].items()
                  if design.directions[master].get(name) != "OUTPUT" and other is not None}
        pending = [other for other in inputs.values() if other not in cache]
        if pending:
            return None, pending
        return function({name: cache[other] for name, other in inputs.items()}), []


def rare(value):
    ones = bin(value).count("1")
    return ones < RARE or ones > WIDTH - RARE


# PATCH
class Patch:
    def __init__(self, eco, eco_cache, layout, signatures):
        self.eco = eco
        self.layout = layout
        self.signatures = signatures
        self.eco_cache = eco_cache
        self.layout_cache = {}
        self.by_signature = defaultdict(list)
        for net in layout.driver:
            self.by_signature[signatures.of(layout, self.layout_cache, net)].append(net)
        self.cells = {}                               # patched synthesis instance -> new cell
        self.nets = {}                                # patched synthesis net -> net in the layout
        self.new_nets = []
        self.connections = []
        self.reused = set()
        self.resub = None
        self.reach = None

    def save(self):
        pool = {signature: list(nets) for signature, nets in self.resub.pool.items()} if self.resub else None
        return (dict(self.cells), dict(self.nets), list(self.new_nets), list(self.connections), set(self.reused), pool)

    def restore(self, saved):
        cells, nets, new_nets, connections, reused, pool = saved
        self.cells, self.nets, self.new_nets = dict(cells), dict(nets), list(new_nets)
        self.connections, self.reused = list(connections), set(reused)
        if self.resub:
            self.resub.pool = {signature: list(members) for signature, members in pool.items()}

    def within_reach(self, net, anchor):
        # With a reach, a gate's output further than that from the anchor of the register being patched
        # is built again beside it. Registers and ports are taken wherever they are.
        if self.reach is None or anchor is None or net not in self.layout.driver:
            return True
        inst, _ = self.layout.driver[net]
        if inst == "PORT" or is_register(self.layout.masters[inst]):
            return True
        return self.distance(net, anchor) <= self.reach

    def distance(self, net, anchor):
        inst, _ = self.layout.driver[net]
        if anchor is None or inst not in self.layout.location:
            return 0
        if self.reach is not None:
            return self.box_distance(net, anchor)
        x, y = self.layout.location[inst]
        return abs(x - anchor[0]) + abs(y - anchor[1])

    def box_distance(self, net, anchor):
        # With a reach, from the box of all the net's placed pins, so that a new load joins the copy of
        # a signal whose wires already pass nearby and adds the least wire to it. The anchor is a point
        # or a box.
        box = self.net_box(net)
        if box is None:
            return 0
        low_x, low_y, high_x, high_y = anchor if len(anchor) == 4 else anchor + anchor
        return (max(0, box[0] - high_x, low_x - box[2])
                + max(0, box[1] - high_y, low_y - box[3]))

    def net_box(self, net):
        pins = ([self.layout.driver[net]] if net in self.layout.driver else []) + self.layout.loads[net]
        points = [self.layout.location[inst] for inst, _ in pins if inst in self.layout.location]
        if not points:
            return None
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return (min(xs), min(ys), max(xs), max(ys))

    def register_anchor(self, register):
        # With a reach, a changed register is anchored at the box of its old next-state net, from the
        # base's last gate to the register. A register can stand far from its cone, as the top's read
        # data registers do in the channel beside the fit, and a reach from the register alone then
        # refuses the cone's own nets and rebuilds them from their leaves.
        location = self.layout.location[register]
        if self.reach is None:
            return location
        return self.net_box(self.layout.pins[register]["D"]) or location

    def net(self, eco_net, anchor):
        if eco_net in self.nets:
            return self.nets[eco_net]
        signature = self.signatures.of(self.eco, self.eco_cache, eco_net)
        if signature in self.by_signature and not rare(signature):
            near = [net for net in self.by_signature[signature] if self.within_reach(net, anchor)]
            if near:
                found = min(near, key=lambda net: self.distance(net, anchor))
                self.reused.add(found)
                self.nets[eco_net] = found
                return found
        if self.resub is not None:
            found = self.resub.gate(signature, anchor)
            if found is not None:
                self.nets[eco_net] = found
                return found
        inst, pin = self.eco.driver[eco_net]
        self.copy(inst, anchor)
        return self.nets[eco_net]

    def copy(self, inst, anchor):
        if inst in self.cells:
            return
        master = self.eco.masters[inst]
        name = inst if is_register(master) else f"eco_cell_{len(self.cells)}"
        self.cells[inst] = (name, master)
        directions = self.eco.directions[master]
        for pin, eco_net in sorted(self.eco.pins[inst].items()):
            if directions.get(pin) == "OUTPUT" and eco_net is not None:
                new = f"eco_net_{len(self.new_nets)}"
                self.new_nets.append(new)
                self.nets[eco_net] = new
                self.connections.append((name, pin, new))
        if is_register(master):
            return
        for pin, eco_net in sorted(self.eco.pins[inst].items()):
            if directions.get(pin) != "OUTPUT" and eco_net is not None:
                self.connections.append((name, pin, self.net(eco_net, anchor)))


# RESUBSTITUTION
# A metal revision can only use the spare cells, so each net that the patch needs is first sought as
# one spare gate over nets that already exist: the old next-state cones of the changed registers,
# the nets that the new cones reach, and what the patch has built so far. Only where no such gate
# gives its signature is the patched synthesis's own gate copied. The signatures are over independent
# patterns, so a gate found here holds for every input, not only for reachable states.
class Resubstitution:
    def __init__(self, patch, masters, functions):
        self.patch = patch
        self.pool = {}                                # signature -> nets in the layout or the patch
        self.gates = {}                               # kind -> (master, input pins)
        self.functions = functions
        for master in masters:
            kind = cell_class(master)
            inputs = sorted(pin for pin, direction in patch.eco.directions[master].items() if direction == "INPUT")
            function = functions.get(vt_free(master), {})
            if kind in RESUB_KINDS and len(function) == 1 and kind not in self.gates:
                self.gates[kind] = (master, inputs)

    def add(self, net, signature):
        if not rare(signature) and net not in self.pool.setdefault(signature, []):
            self.pool[signature].append(net)

    def add_layout_cone(self, net, depth):
        layout = self.patch.layout
        frontier = [net]
        for _ in range(depth + 1):
            following = []
            for current in frontier:
                self.add(current, self.patch.signatures.of(layout, self.patch.layout_cache, current))
                inst, _ = layout.driver.get(current, ("PORT", None))
                if inst == "PORT" or is_register(layout.masters[inst]) or layout.masters[inst] in layout.blocks:
                    continue
                master = layout.masters[inst]
                following += [other for pin, other in layout.pins[inst].items()
                              if layout.directions[master].get(pin) != "OUTPUT" and other is not None]
            frontier = following

    def add_eco_cone(self, net):
        eco = self.patch.eco
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            signature = self.patch.signatures.of(eco, self.patch.eco_cache, current)
            # A net's complement serves a spare inverter or a NAND2 or NOR2 as well as the net. The
            # layout often carries a signal only inverted, or merged into a wider gate, near its readers.
            inverse = ~signature & MASK
            if inverse in self.patch.by_signature and not rare(inverse):
                for found in self.patch.by_signature[inverse]:
                    self.add(found, inverse)
            if signature in self.patch.by_signature and not rare(signature):
                for found in self.patch.by_signature[signature]:
                    self.add(found, signature)
                continue
            inst, _ = eco.driver.get(current, ("PORT", None))
            if inst == "PORT" or is_register(eco.masters[inst]):
                continue
            master = eco.masters[inst]
            stack += [other for pin, other in eco.pins[inst].items()
                      if eco.directions[master].get(pin) != "OUTPUT" and other is not None]

    def gate(self, target, anchor):
        inverse = ~target & MASK
        found = self.search(target, inverse)
        if found is not None:
            kind, signatures = found
            nets = self.nearest(signatures, anchor)
            if nets is not None:
                net, value = self.build(kind, nets, signatures)
                if value != target:
                    raise RuntimeError(f"resubstitution of {kind} does not give its target")
                return net
        return self.cover(target, anchor)

    def nearest(self, signatures, anchor):
        # Of nets with one function, the one whose driver lies nearest the register being patched.
        nets = [min(self.pool[signature], key=lambda net: self.patch.distance(net, anchor)
                    if net in self.patch.layout.driver else 0) for signature in signatures]
        return nets if all(self.patch.within_reach(net, anchor) for net in nets) else None

    def build(self, kind, nets, signatures):
        master, pins = self.gates[kind]
        patch = self.patch
        name = f"eco_cell_{len(patch.cells)}"
        patch.cells[f"resubstitution {name}"] = (name, master)
        output = f"eco_net_{len(patch.new_nets)}"
        patch.new_nets.append(output)
        patch.connections.append((name, "Y", output))
        values = {}
        for pin, net, signature in zip(pins, nets, signatures):
            patch.connections.append((name, pin, net))
            if net in patch.layout.driver:
                patch.reused.add(net)
            values[pin] = signature
        value = self.functions[vt_free(master)]["Y"](values)
        self.add(output, value)
        return output, value

    # A net that is the AND or the OR of up to four nets of the pool, or the inverse of one, is built
    # as a small tree of two-input spare gates, where no single gate gives it.
    def cover(self, target, anchor):
        if not {"INV", "NAND2", "NOR2"} <= set(self.gates):
            return None
        inverse = ~target & MASK
        for wanted in (target, inverse):
            for conjunction in (True, False):
                if conjunction:
                    candidates = [s for s in self.pool if s & wanted == wanted]
                    current = MASK
                else:
                    candidates = [s for s in self.pool if s & ~wanted & MASK == 0]
                    current = 0
                chosen = []
                while current != wanted and len(chosen) < 4:
                    step = max(candidates, key=lambda s: (current ^ (current & s if conjunction else current | s))
                               .bit_count(), default=None)
                    following = current & step if conjunction and step is not None else \
                        (current | step if step is not None else current)
                    if step is None or following == current:
                        break
                    chosen.append(step)
                    current = following
                if current != wanted or len(chosen) < 2:
                    continue
                nets = self.nearest(chosen, anchor)
                if nets is None:
                    continue
                leaves = list(zip(nets, chosen))
                net, value = self.tree(leaves, conjunction)
                if value != target:
                    net, value = self.build("INV", [net], [value])
                if value != target:
                    raise RuntimeError("a cover of spare gates does not give its target")
                return net
        return None

    def tree(self, leaves, conjunction):
        # The AND (or OR) of the leaves, or its inverse, whichever the gates give first.
        pair_kind, other_kind = ("NAND2", "NOR2") if conjunction else ("NOR2", "NAND2")
        if len(leaves) == 2:
            return self.build(pair_kind, [net for net, _ in leaves], [value for _, value in leaves])
        if len(leaves) == 3:
            first = self.tree(leaves[:2], conjunction)
            first = self.build("INV", [first[0]], [first[1]])
            return self.build(pair_kind, [first[0], leaves[2][0]], [first[1], leaves[2][1]])
        first = self.tree(leaves[:2], conjunction)
        second = self.tree(leaves[2:], conjunction)
        return self.build(other_kind, [first[0], second[0]], [first[1], second[1]])

    def search(self, target, inverse):
        pool = self.pool
        for kind, wanted in (("BUF", target), ("INV", inverse)):
            if kind in self.gates and wanted in pool:
                return kind, [wanted]
        for kind, wanted in (("XOR2", target), ("XNOR2", inverse)):
            if kind in self.gates:
                for signature in pool:
                    if signature ^ wanted in pool:
                        return kind, [signature, signature ^ wanted]
        for kind, wanted in (("NAND2", inverse), ("AND2", target)):
            if kind in self.gates:
                found = pair([s for s in pool if s & wanted == wanted], lambda a, b: a & b == wanted)
                if found:
                    return kind, found
        for kind, wanted in (("NOR2", inverse), ("OR2", target)):
            if kind in self.gates:
                found = pair([s for s in pool if s & ~wanted & MASK == 0], lambda a, b: a | b == wanted)
                if found:
                    return kind, found
        for kind, wanted in (("AOI21", inverse), ("AO21", target)):
            if kind in self.gates:
                for single in [s for s in pool if s & ~wanted & MASK == 0]:
                    rest = wanted & ~single
                    found = pair([s for s in pool if s & rest == rest and s != single],
                                 lambda a, b: (a & b) | single == wanted)
                    if found:
                        return kind, found + [single]
        for kind, wanted in (("OAI21", inverse), ("OA21", target)):
            if kind in self.gates:
                for single in [s for s in pool if s & wanted == wanted]:
                    outside = single & ~wanted & MASK
                    found = pair([s for s in pool if s & outside == 0 and s != single],
                                 lambda a, b: (a | b) & single == wanted)
                    if found:
                        return kind, found + [single]
        return None


RESUB_KINDS = ("BUF", "INV", "XOR2", "XNOR2", "NAND2", "AND2", "NOR2", "OR2", "AOI21", "AO21", "OAI21", "OA21")


def pair(candidates, test):
    for index, first in enumerate(candidates):
        for second in candidates[index:]:
            if test(first, second):
                return [first, second]
    return None


def dead_cells(layout, rewired, reused):
    # Cells whose every output has lost its last reader once the changed registers read the new logic.
    removed = set()
    lost = defaultdict(int)
    work = []
    for inst, pin in rewired:
        net = layout.pins[inst][pin]
        lost[net] += 1
        work.append(net)
    while work:
        net = work.pop()
        if net in reused or net in layout.port_loads or len(layout.loads[net]) > lost[net]:
            continue
        inst, _ = layout.driver.get(net, ("PORT", None))
        if inst == "PORT" or inst in removed:
            continue
        master = layout.masters[inst]
        if is_register(master) or master in layout.blocks or cell_class(master).startswith(("ICG", "TIE")):
            continue
        outputs = [other for pin, other in layout.pins[inst].items()
                   if layout.directions[master].get(pin) == "OUTPUT" and other is not None]
        if any(other in reused or other in layout.port_loads or len(layout.loads[other]) > lost[other]
               for other in outputs):
            continue
        removed.add(inst)
        for pin, other in layout.pins[inst].items():
            if layout.directions[master].get(pin) != "OUTPUT" and other is not None:
                lost[other] += 1
                work.append(other)
    return removed


def braced(*items):
    return " ".join("{" + item + "}" for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-netlist", required=True, help="synthesis of the frozen RTL")
    parser.add_argument("--eco-netlist", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--layout", required=True, help="DEF of the frozen layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--masters", help="the only masters that new cells may have, one a line first on it, "
                        "as for a metal revision on spare cells; a scan flop stands for its plain twin")
    parser.add_argument("--keep-unread", action="store_true",
                        help="leave the cells that the change leaves unread in place")
    parser.add_argument("--reach", type=float,
                        help="microns from a changed register's old next-state net, or from a new register's "
                        "readers, within which a gate's net is reused")
    args = parser.parse_args()

    directions, blocks = read_lef(args.lef)
    base = read_verilog(args.base_netlist, directions, blocks)
    eco = read_verilog(args.eco_netlist, directions, blocks)
    layout = read_def(args.layout, directions, blocks)
    functions = read_functions(args.liberty)
    signatures = Signatures(functions)

    # CHANGED REGISTERS
    base_cache = {}
    eco_cache = {}
    added = []
    changed = []
    for inst, master in sorted(eco.masters.items()):
        if not is_register(master):
            continue
        if inst not in base.masters:
            added.append(inst)
        elif (signatures.of(eco, eco_cache, eco.pins[inst]["D"])
              != signatures.of(base, base_cache, base.pins[inst]["D"])):
            changed.append(inst)
    dropped = [inst for inst, master in base.masters.items() if is_register(master) and inst not in eco.masters]
    if dropped:
        sys.exit(f"registers of the frozen design are gone from the patched one: {' '.join(sorted(dropped))}")
    missing = [inst for inst in changed if inst not in layout.masters]
    if missing:
        sys.exit(f"changed registers missing from the layout: {' '.join(missing)}")

    # A new register is clocked like the register of the frozen design that shares its clock net and
    # most of its name, and is placed beside it.
    references = {}
    for inst in added:
        clock = eco.pins[inst]["CLK"]
        peers = [other for other in eco.loads[clock] if other[0] in layout.masters and other[1] == "CLK"]
        if not peers:
            sys.exit(f"no register of the frozen design shares the clock of {inst}")
        references[inst] = max(peers, key=lambda peer: (len(common_prefix(peer[0], inst)), peer[0]))[0]

    # CONES
    patch = Patch(eco, eco_cache, layout, signatures)
    masters = None
    if args.masters:
        masters = {line.split()[0] for line in Path(args.masters).read_text().splitlines() if line.strip()}
        masters |= {re.sub(r"^SDFHx", "DFFHQNx", master) for master in masters}
        patch.resub = Resubstitution(patch, sorted(masters), functions)
    if args.reach is not None:
        patch.reach = args.reach * layout.units
        for inst in changed:
            patch.resub.add_layout_cone(layout.pins[inst]["D"], RESUB_DEPTH)
        for inst in changed + added:
            patch.resub.add_eco_cone(eco.pins[inst]["D"])
    # With spare cells, the new registers come first, so that their outputs can serve the other cones.
    rewired = []
    early = added if patch.resub is not None else []
    for inst in early:
        patch.copy(inst, None)
        for pin, eco_net in eco.pins[inst].items():
            if eco.directions[eco.masters[inst]].get(pin) == "OUTPUT" and eco_net in patch.nets:
                patch.resub.add(patch.nets[eco_net], signatures.of(eco, eco_cache, eco_net))
    for inst in changed:
        net = patch.net(eco.pins[inst]["D"], patch.register_anchor(inst))
        patch.connections.append((inst, "D", net))
        rewired.append((inst, "D"))
    for inst in added:
        patch.copy(inst, None)
    for inst in added:
        anchor = layout.location[references[inst]]
        if args.masters and patch.reach is not None:
            net = placed_cone(patch, eco, layout, inst, anchor)
            patch.connections.append((inst, "D", net))
            continue
        if args.masters:
            anchor = reader_centre(eco, layout, inst) or support_centre(eco, layout, eco.pins[inst]["D"]) or anchor
        patch.connections.append((inst, "D", patch.net(eco.pins[inst]["D"], anchor)))
    removed = set() if args.keep_unread else dead_cells(layout, rewired, patch.reused)
    if masters is not None:
        foreign = sorted({master for _, master in patch.cells.values() if master not in masters})
        if foreign:
            sys.exit(f"the patch needs masters that no spare has: {' '.join(foreign)}")

    # PATCH FILE
    lines = []
    for name, master in patch.cells.values():
        lines.append(f"cell {braced(name, master)}")
    for net in patch.new_nets:
        lines.append(f"net {braced(net)}")
    for inst, pin, net in patch.connections:
        lines.append(f"connect {braced(inst, pin, net)}")
    for inst in added:
        lines.append(f"clock {braced(inst, references[inst])}")
    for inst in sorted(removed):
        lines.append(f"remove {braced(inst)}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    # REPORT
    flops = sum(1 for _, master in patch.cells.values() if is_register(master))
    report = [
        f"{'registers_changed':<22} {len(changed)}",
        f"{'registers_added':<22} {len(added)}",
        f"{'cells_added':<22} {len(patch.cells)}",
        f"{'flops_added':<22} {flops}",
        f"{'gates_added':<22} {len(patch.cells) - flops}",
        f"{'cells_removed':<22} {len(removed)}",
        f"{'nets_reused':<22} {len(patch.reused)}",
        "",
    ]
    report += [f"changed  {inst}" for inst in changed]
    report += [f"added    {inst}  clocked as {references[inst]}" for inst in added]
    classes = defaultdict(int)
    for _, master in patch.cells.values():
        classes[cell_class(master)] += 1
    report += [""] + [f"new      {kind:<10} {count}" for kind, count in sorted(classes.items())]
    gone = defaultdict(int)
    for inst in removed:
        gone[cell_class(layout.masters[inst])] += 1
    report += [""] + [f"removed  {kind:<10} {count}" for kind, count in sorted(gone.items())]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:7]))


def placed_cone(patch, eco, layout, register, anchor):
    # A new register's cone is first built from nets that run near its readers, so that no new wire
    # crosses the die. Where the base has no copy of an input there and the cone reaches back to a
    # register beyond the reach, it is built beside the registers that it reads instead, and the new
    # register's output is the one net that crosses. Of two cones that both reach far, the one with
    # fewer far nets is kept.
    anchors = [centre for centre in (reader_centre(eco, layout, register),
                                     support_centre(eco, layout, eco.pins[register]["D"])) if centre] or [anchor]
    saved = patch.save()
    results = []
    for centre in anchors:
        patch.restore(saved)
        start = len(patch.connections)
        net = patch.net(eco.pins[register]["D"], centre)
        nets = {net} | {other for _, _, other in patch.connections[start:]}
        far = sum(1 for other in nets if other in layout.driver and patch.box_distance(other, centre) > patch.reach)
        results.append((far, centre))
        if far == 0:
            return net
    _, centre = min(results, key=lambda result: result[0])
    patch.restore(saved)
    return patch.net(eco.pins[register]["D"], centre)


def reader_centre(eco, layout, register):
    # Mean place of the base's registers that read a new register, where copies of its inputs that
    # already run there let its logic and its spare flop sit beside them, so that no new wire crosses
    # the die where spares can't repeat it.
    points = []
    outputs = [net for pin, net in eco.pins[register].items()
               if eco.directions[eco.masters[register]].get(pin) == "OUTPUT" and net is not None]
    stack = list(outputs)
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, _ in eco.loads.get(current, []):
            master = eco.masters[inst]
            if is_register(master):
                if inst in layout.location:
                    points.append(layout.location[inst])
                continue
            stack += [net for pin, net in eco.pins[inst].items()
                      if eco.directions[master].get(pin) == "OUTPUT" and net is not None]
    if not points:
        return None
    return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))


def support_centre(eco, layout, net):
    # Mean place of the base's registers that a new register's next state reads, which is where a
    # spare flop for it is sought.
    points = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current not in eco.driver:
            continue
        seen.add(current)
        inst, _ = eco.driver[current]
        if inst == "PORT":
            continue
        master = eco.masters[inst]
        if is_register(master):
            if inst in layout.location:
                points.append(layout.location[inst])
            continue
        stack += [other for pin, other in eco.pins[inst].items()
                  if eco.directions[master].get(pin) != "OUTPUT" and other is not None]
    if not points:
        return None
    return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))


def common_prefix(first, second):
    length = 0
    while length < min(len(first), len(second)) and first[length] == second[length]:
        length += 1
    return first[:length]


if __name__ == "__main__":
    main()
