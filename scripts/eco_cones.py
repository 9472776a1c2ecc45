#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py
# Changed register cones between two synthesized netlists
# ==============================================================================
"""Compare the resynthesized netlist with the routed release netlist,
register by register, and write the cells that a functional ECO must copy
into the routed database.

A net's signature is its value under 73,728 random patterns on the
registers, macros, partitions and ports, whose names match across the
netlists, so that logic that synthesis or repair built another way still
matches. A register input whose signature differs has changed. Its new cone
is copied down to nets of the routed netlist with the same signature, each
cut proved equal by z3 over the two cones; a cut that is not proved in time
is not taken, and the copy goes further. The equivalence proof of the ECO
netlist checks the whole."""

import argparse
import ast
import collections
import fnmatch
import hashlib
import json
import random
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(sg13g2_s?dfrbp|sg13g2_s?dfrbpq|sg13g2_dll|sg13g2_dlh|sg13g2_s?lgcp|RM_IHPSG13|szd_band$)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
ANTENNA = re.compile(r"^sg13g2_antenna")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
EXPRESSIONS = {}


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def lef_directions(paths):
    """Output pins of every LEF macro."""
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1].upper() == "OUTPUT":
                        outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


class Netlist:
    """A flat gate-level module: instances, ports and drivers."""

    def __init__(self, path, outputs):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.cells = {}
        self.inputs = set()
        self.output_ports = set()
        self.driver = {}
        self.loads = collections.defaultdict(list)

        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = unescape(name)
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.output_ports).update(bits)

        body = text.split(";")
        for statement in body:
            match = re.match(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\((.*)\)\s*$",
                             statement, re.S)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "endmodule"):
                continue
            master, name, body_text = match.group(1), unescape(match.group(2)), match.group(3)
            pins = {}
            for pin, value in re.findall(r"\.([A-Za-z0-9_\[\]]+)\s*\(([^()]*)\)", body_text):
                value = value.strip()
                if value.startswith("{"):
                    bits = [unescape(bit) for bit in re.findall(r"\\\S+ |[^,{}\s]+", value)]
                    for index, net in enumerate(bits):
                        if net:
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                elif value:
                    pins[pin] = unescape(value + " ")
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("<port>", port)

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))


def unit(name):
    return name.split(".", 1)[0] if "." in name else "top"


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


# ------------------------------------------------------------------------------
# Signatures
# ------------------------------------------------------------------------------

def liberty_functions(path):
    """Output pin functions of every cell, as Python expressions."""
    functions = collections.defaultdict(dict)
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
            if match and cell and pin:
                expression = match.group(1).replace("!", "~").replace("*", " & ").replace("+", " | ").strip()
                functions[cell][pin] = compile(expression, f"{cell}.{pin}", "eval")
                EXPRESSIONS[(cell, pin)] = expression
    return functions


class Signatures:
    """Random simulation values of every net, from leaves named alike in
    both netlists, so that equal functions give equal values however
    synthesis built them."""

    # Patterns come in blocks of 8,192, each with its own density of ones.
    # In the next block every bus holds a value below 16, so that decodes of
    # one register address are hit too, and in the last one its upper bits
    # are all 0 or all 1, so that such a decode meets a full counter.
    BLOCK = 8192
    DENSITIES = ((1, 1), (1, 2), (0, 2), (1, 3), (0, 3), (1, 4), (0, 4))
    SMALL_BITS = 4
    WIDTH = BLOCK * (len(DENSITIES) + 2)
    MASK = (1 << WIDTH) - 1

    def __init__(self, netlist, outputs, functions, constants):
        self.netlist = netlist
        self.outputs = outputs
        self.functions = functions
        self.memo = {port: (self.MASK if value else 0) for port, value in constants.items()}

    def leaf(self, *key):
        generator = random.Random(hashlib.sha512(repr(key).encode()).digest())
        value = 0
        for index, (ones, terms) in enumerate(self.DENSITIES):
            block = generator.getrandbits(self.BLOCK)
            for _ in range(terms - 1):
                word = generator.getrandbits(self.BLOCK)
                block = block | word if ones == 0 else block & word
            if ones == 0:
                block ^= (1 << self.BLOCK) - 1
            value |= block << (index * self.BLOCK)
        name = key[-1] if key[0] == "port" else f"{key[1]}/{key[2]}"
        match = re.match(r"(.*)\[(\d+)\]([^\[]*)$", name)
        bus, bit = (match.group(1) + match.group(3), int(match.group(2))) if match else (name, 0)
        small = len(self.DENSITIES) * self.BLOCK
        if bit < self.SMALL_BITS:
            low = random.Random(hashlib.sha512(repr(("small", bus, bit)).encode()).digest())
            value |= low.getrandbits(self.BLOCK) << small
            low = random.Random(hashlib.sha512(repr(("edge", bus, bit)).encode()).digest())
        else:
            low = random.Random(hashlib.sha512(repr(("edge", bus)).encode()).digest())
        value |= low.getrandbits(self.BLOCK) << (small + self.BLOCK)
        return value

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.memo[current] = 0
                stack.pop()
                continue
            cell, pin = driver
            if cell == "<port>":
                self.memo[current] = self.leaf("port", pin)
                stack.pop()
                continue
            master, pins = self.netlist.cells[cell]
            if SEQUENTIAL.match(master):
                self.memo[current] = self.leaf("register", register_key(cell), pin)
                stack.pop()
                continue
            if TIE.match(master):
                self.memo[current] = self.MASK if master.endswith("hi") else 0
                stack.pop()
                continue
            if pin not in self.functions.get(master, {}):
                raise SystemExit(f"eco_cones: no function for {master}/{pin}")
            inputs = {p: n for p, n in pins.items() if p not in self.outputs[master]}
            waiting = [n for n in inputs.values() if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            values = {p: self.memo[n] for p, n in inputs.items()}
            self.memo[current] = eval(self.functions[master][pin], {}, values) & self.MASK
            stack.pop()
        return self.memo[net]


# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

def smt_expression(node, inputs):
    """A Liberty function, parsed by Python, as an SMT-LIB term."""
    if isinstance(node, ast.Expression):
        return smt_expression(node.body, inputs)
    if isinstance(node, ast.Name):
        return inputs[node.id]
    if isinstance(node, ast.Constant):
        return "true" if node.value else "false"
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
        return f"(not {smt_expression(node.operand, inputs)})"
    if isinstance(node, ast.BinOp):
        operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
        return f"({operator} {smt_expression(node.left, inputs)} {smt_expression(node.right, inputs)})"
    raise SystemExit(f"eco_cones: no SMT term for {ast.dump(node)}")


class Prover:
    """Proves two nets of two netlists equal with z3, over leaves named alike
    in both, as the random patterns assume. An undecided proof counts as
    unequal, so the cone is only copied further."""

    def __init__(self, first, second, outputs, constants, seconds):
        self.netlists = (first, second)
        self.outputs = outputs
        self.constants = constants
        self.seconds = seconds
        self.proofs = 0
        self.refused = 0

    def cone(self, index, net, terms, definitions):
        netlist = self.netlists[index]
        stack = [net]
        while stack:
            current = stack[-1]
            key = (index, current)
            if key in terms:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                terms[key] = "false"
            elif driver[0] == "<port>":
                port = driver[1]
                terms[key] = ("true" if self.constants[port] else "false") if port in self.constants \
                    else leaf_name("port", port)
            else:
                cell, pin = driver
                master, pins = netlist.cells[cell]
                if SEQUENTIAL.match(master):
                    terms[key] = leaf_name("register", register_key(cell), pin)
                elif TIE.match(master):
                    terms[key] = "true" if master.endswith("hi") else "false"
                else:
                    inputs = {p: n for p, n in pins.items() if p not in self.outputs[master]}
                    waiting = [n for n in inputs.values() if (index, n) not in terms]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    name = f"n{index}_{len(definitions)}"
                    body = smt_expression(ast.parse(EXPRESSIONS[(master, pin)], mode="eval"),
                                          {p: terms[(index, n)] for p, n in inputs.items()})
                    definitions.append(f"(define-fun {name} () Bool {body})")
                    terms[key] = name
            stack.pop()
        return terms[(index, net)]

    def equal(self, first_net, second_net):
        terms, definitions = {}, []
        first = self.cone(0, first_net, terms, definitions)
        second = self.cone(1, second_net, terms, definitions)
        leaves = sorted({t for t in terms.values() if t.startswith("|")})
        script = [f"(declare-const {leaf} Bool)" for leaf in leaves] + definitions
        script += [f"(assert (not (= {first} {second})))", "(check-sat)"]
        try:
            result = subprocess.run(["z3", "-in", f"-T:{self.seconds}"], input="\n".join(script),
                                    capture_output=True, text=True, timeout=self.seconds + 5)
            verdict = result.stdout.strip()
        except subprocess.TimeoutExpired:
            verdict = "timeout"
        self.proofs += 1
        if verdict != "unsat":
            self.refused += 1
        return verdict == "unsat"


def leaf_name(*key):
    return "|" + "/".join(str(part) for part in key).replace("|", "_") + "|"


# ------------------------------------------------------------------------------
# Rectification
# ------------------------------------------------------------------------------

# Gates that combine a routed net (A side) with a new one (B side), by the
# kit's cell and pins: output, routed input, new input
PATCH_GATES = {
    ("sg13g2_and2_1", "X", "A", "B"): lambda kept, new: kept & new,
    ("sg13g2_or2_1", "X", "A", "B"): lambda kept, new: kept | new,
    ("sg13g2_nor2b_1", "Y", "B_N", "A"): lambda kept, new: kept & ~new,
    ("sg13g2_nand2b_1", "Y", "A_N", "B"): lambda kept, new: kept | ~new,
}

def fan_in(netlist, outputs, net, depth):
    """Nets driven by gates within depth levels behind a net."""
    found = {}
    frontier = [net]
    for level in range(depth):
        following = []
        for current in frontier:
            driver = netlist.driver.get(current)
            if current in found or driver is None or driver[0] == "<port>":
                continue
            master, pins = netlist.cells[driver[0]]
            if SEQUENTIAL.match(master) or TIE.match(master):
                continue
            found[current] = level
            following.extend(n for p, n in pins.items() if p not in outputs[master])
        frontier = following
    return found


def fanout_values(netlist, outputs, functions, signatures, start, value):
    """Values of every net behind start with start forced, and the register
    inputs and ports that it reaches."""
    order, seen, reached = [], set(), []
    stack = [(start, False)]
    while stack:
        net, done = stack.pop()
        if done:
            order.append(net)
            continue
        if net in seen:
            continue
        seen.add(net)
        stack.append((net, True))
        if net in netlist.output_ports:
            reached.append(("<port>", net, net))
        for cell, pin in netlist.loads.get(net, ()):
            master, pins = netlist.cells[cell]
            if SEQUENTIAL.match(master) or pin in outputs[master] or not pins:
                if SEQUENTIAL.match(master):
                    reached.append((cell, pin, net))
                continue
            for out_pin, out_net in pins.items():
                if out_pin in outputs[master] and out_net not in seen:
                    stack.append((out_net, False))
    values = {start: value}
    for net in reversed(order):
        if net == start:
            continue
        cell, pin = netlist.driver[net]
        master, pins = netlist.cells[cell]
        inputs = {p: values.get(n, signatures.of(n)) for p, n in pins.items() if p not in outputs[master]}
        values[net] = eval(functions[master][pin], {}, inputs) & Signatures.MASK
    return values, reached


def copy_cost(netlist, outputs, signatures, available, net):
    """Gates that a copy of a new net's cone takes, down to nets that the
    routed netlist has with the same signature."""
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if signatures.of(current) in available:
            continue
        driver = netlist.driver.get(current)
        if driver is None or driver[0] == "<port>" or driver[0] in seen:
            continue
        master, pins = netlist.cells[driver[0]]
        if SEQUENTIAL.match(master):
            continue
        seen.add(driver[0])
        stack.extend(n for p, n in pins.items() if p not in outputs[master])
    return len(seen)


PAIR_COST_LIMIT = 6

# Two-gate patches: the inner gate of two new nets, then the outer gate with
# the routed net, by cell and pins
PAIR_GATES = {
    "and_or": (("sg13g2_or2_1", "X", "A", "B"), ("sg13g2_and2_1", "X", "A", "B"),
               lambda kept, first, second: kept & (first | second)),
    "or_and": (("sg13g2_and2_1", "X", "A", "B"), ("sg13g2_or2_1", "X", "A", "B"),
               lambda kept, first, second: kept | (first & second)),
}


def gate_pair(netlist, outputs, signatures, available, kept, ones, zeros, new_net, depth):
    """The cheapest pair of new nets near the changed input, or registers of
    its unit, that in one of PAIR_GATES with the routed net meets the
    required ones and zeros."""
    mask = Signatures.MASK
    nets = [n for n in sorted(fan_in(netlist, outputs, new_net, depth // 2))]
    nets += sorted(n for n, (cell, pin) in netlist.driver.items()
                   if cell != "<port>" and unit(cell) == unit(new_net)
                   and SEQUENTIAL.match(netlist.cells[cell][0]))
    costs = {}
    for net in nets:
        cost = copy_cost(netlist, outputs, signatures, available, net)
        if cost <= PAIR_COST_LIMIT:
            costs[net] = cost
    best = None
    for name, (inner, outer, function) in PAIR_GATES.items():
        if name == "and_or":
            usable = [n for n in costs if not (signatures.of(n) & zeros & kept)]
        else:
            usable = [n for n in costs if not (~signatures.of(n) & ones & ~kept & mask)]
        for index, first in enumerate(usable):
            for second in usable[index + 1:]:
                value = function(kept, signatures.of(first), signatures.of(second)) & mask
                if value & zeros or ~value & ones & mask:
                    continue
                cost = costs[first] + costs[second] + 2
                if best is None or cost < best[0]:
                    best = (cost, (name, inner, outer), (first, second))
    return best


def rectification(routed, new, outputs, functions, routed_sig, new_sig, changed, available, depth):
    """Routed nets whose loads, moved to a copy of one new net each, mend
    changed register inputs and keep the release's logic behind them.
    Returns the pairs and the inputs that they mend."""
    target = {(cell, pin): new_sig.of(net) for cell, pin, net in changed}
    pending = [(cell, pin) for cell, pin, _ in changed]
    pairs, mended, disturbed = [], set(), set()
    mask = Signatures.MASK
    while pending:
        cell, pin = pending[0]
        routed_net = routed.cells[cell][1].get(pin) if cell != "<port>" else pin
        new_net = dict(((c, p), n) for c, p, n in changed)[(cell, pin)]
        best = None
        for candidate in sorted(fan_in(routed, outputs, routed_net, depth)):
            if candidate in routed.output_ports or candidate in disturbed:
                continue
            low, reached = fanout_values(routed, outputs, functions, routed_sig, candidate, 0)
            high, _ = fanout_values(routed, outputs, functions, routed_sig, candidate, mask)
            ones = zeros = 0
            fixed = []
            for sink_cell, sink_pin, sink_net in reached:
                key = (sink_cell, sink_pin)
                goal = target.get(key, routed_sig.of(sink_net))
                differ = low[sink_net] ^ high[sink_net]
                if ~differ & (low[sink_net] ^ goal) & mask:
                    break
                ones |= differ & ~(high[sink_net] ^ goal)
                zeros |= differ & (high[sink_net] ^ goal)
                if key in target and key not in mended:
                    fixed.append(key)
            else:
                if ones & zeros or not fixed or (cell, pin) not in fixed:
                    continue
                if best and len(fixed) <= len(best[2]):
                    continue
                # Of the new nets that serve, the one with the fewest gates to
                # copy is taken, alone or in one gate with the routed net,
                # which keeps all the release's logic ahead of it.
                options = sorted(new.driver)
                kept = routed_sig.of(candidate)
                choice = None
                for option in options:
                    value = new_sig.of(option)
                    serves = [(1, gate) for gate, function in PATCH_GATES.items()
                              if not (function(kept, value) & zeros or ~function(kept, value) & ones & mask)]
                    if not (value & zeros or ~value & ones & mask):
                        serves.append((0, "net"))
                    for extra, gate in serves:
                        cost = copy_cost(new, outputs, new_sig, available, option) + extra
                        if choice is None or cost < choice[0]:
                            choice = (cost, gate, option)
                # Where no single new net serves cheaply, the routed net may
                # be ANDed with the OR of two new nets (or ORed with their
                # AND), each of few gates.
                if choice is None or choice[0] > PAIR_COST_LIMIT:
                    pair = gate_pair(new, outputs, new_sig, available, kept, ones, zeros, new_net, depth)
                    if pair and (choice is None or pair[0] < choice[0]):
                        choice = pair
                if choice:
                    best = (candidate, choice[1:], fixed, set(low))
        if best:
            pairs.append(best[:2])
            mended.update(best[2])
            disturbed.update(best[3])
        pending = [key for key in pending[1:] if key not in mended]
    return pairs, mended, disturbed


# ------------------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------------------

def sinks(netlist, outputs):
    """Every register, macro and partition input pin, and every output port."""
    found = []
    for name, (master, pins) in netlist.cells.items():
        if SEQUENTIAL.match(master):
            for pin, net in pins.items():
                if pin not in outputs[master]:
                    found.append((name, pin, net))
    for port in netlist.output_ports:
        found.append(("<port>", port, port))
    return found


def tcl_reference(reference):
    if "peers" in reference:
        return "peers {" + " ".join(f"{{{peer}}}" for peer in reference["peers"]) + "}"
    kind = "net" if "net" in reference else "new"
    return f"{kind} {{{reference[kind]}}}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="release synthesized netlist")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True, help="cell library with pin functions")
    parser.add_argument("--prefix", default="eco_onset")
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--ignore", action="append", default=[], help="CELL/PIN pattern of inserted logic")
    parser.add_argument("--proof-seconds", type=int, default=60, help="time limit of each proof of a cut")
    parser.add_argument("--depth", type=int, default=8, help="levels searched back from a changed input")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True, help="the same as Tcl lists, for the layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = lef_directions(args.lef)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    routed = Netlist(args.routed, outputs)
    functions = liberty_functions(args.liberty)
    constants = dict((name, int(value)) for name, value in (item.split("=") for item in args.constant))
    old_sig = Signatures(old, outputs, functions, constants)
    new_sig = Signatures(new, outputs, functions, constants)
    routed_sig = Signatures(routed, outputs, functions, constants)
    prover = Prover(new, routed, outputs, constants, args.proof_seconds)

    # Nets of the routed database by signature. Repair renamed and rebuilt
    # some logic, so a net's function is taken from the routed netlist
    # itself, never from its name in synthesis.
    available = collections.defaultdict(list)
    for net in sorted(routed.driver):
        available[routed_sig.of(net)].append(net)

    old_registers = {register_key(name): name for name in routed.cells if routed.sequential(name)}
    routed_names = set(routed.cells)

    # Changed sinks of cells that the release has, and inputs of new ones
    changed = []
    new_registers = []
    for cell, pin, net in sinks(new, outputs):
        if any(fnmatch.fnmatchcase(f"{cell}/{pin}", pattern) for pattern in args.ignore):
            continue
        if cell == "<port>":
            if net not in routed.driver or routed_sig.of(net) != new_sig.of(net):
                changed.append((cell, pin, net))
            continue
        key = register_key(cell)
        if key not in old_registers:
            if cell not in new_registers:
                new_registers.append(cell)
            continue
        old_pins = routed.cells[old_registers[key]][1]
        old_net = old_pins.get(pin)
        if old_net is None or routed_sig.of(old_net) != new_sig.of(net):
            changed.append((old_registers[key], pin, net))

    removed_registers = sorted(set(old_registers) - {register_key(c) for c in new.cells if new.sequential(c)})

    # Copy of the new cones down to available release nets
    copied = {}
    net_names = {}
    order = []

    # Of the equal release nets, a net of the same name comes first, then
    # one of the user's own unit, so that a reset or a decode shared by
    # several units is taken from near by.
    def reference(net, user):
        signature = new_sig.of(net)
        if signature in available:
            candidates = available[signature]
            ordered = ([net] if net in candidates else []) + \
                [c for c in candidates if unit(c) == unit(user) and c != net] + \
                [c for c in candidates if unit(c) != unit(user) and c != net]
            for candidate in ordered[:4]:
                if prover.equal(net, candidate):
                    return {"net": candidate}
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_cones: {net} has no driver in the new netlist")
        cell, pin = driver
        if cell == "<port>":
            raise SystemExit(f"eco_cones: port {pin} is not driven in the routed netlist")
        if cell in new_registers:
            return {"new": net_name(net)}
        master = new.cells[cell][0]
        if SEQUENTIAL.match(master):
            raise SystemExit(f"eco_cones: register {cell} drives {net} but the routed netlist lacks it")
        if cell not in copied:
            copied[cell] = None
            connections = {}
            for input_pin, input_net in sorted(new.cells[cell][1].items()):
                if input_pin in outputs[master]:
                    connections[input_pin] = {"new": net_name(input_net)}
                else:
                    connections[input_pin] = reference(input_net, cell)
            copied[cell] = connections
            order.append(cell)
        return {"new": net_name(net)}

    def net_name(net):
        if net not in net_names:
            module = net.rsplit(".", 1)[0] if "." in net else "top"
            net_names[net] = f"{module}.{args.prefix}_net_{len(net_names)}"
        return net_names[net]

    sys.setrecursionlimit(100000)
    rectify, mended, disturbed = rectification(routed, new, outputs, functions, routed_sig, new_sig,
                                               changed, available, args.depth)

    # Nets behind a rectified net change their function, so no cut may take
    # one of them.
    for signature in list(available):
        available[signature] = [net for net in available[signature] if net not in disturbed]
    rectified = []
    cells_extra = []
    for routed_net, (gate, new_net) in rectify:
        user = routed.driver[routed_net][0]
        if gate == "net":
            rectified.append({"net": routed_net, "to": reference(new_net, user)})
            continue
        if gate[0] in PAIR_GATES:
            _, inner, outer = gate
            patched = f"{unit(user)}.{args.prefix}_patch_{len(rectified)}"
            first, second = new_net
            inner_pins = {inner[2]: reference(first, user), inner[3]: reference(second, user),
                          inner[1]: {"new": patched + "_inner_net"}}
            rectified.append({"net": routed_net, "to": {"new": patched + "_net"},
                              "gate": {"name": patched, "master": outer[0],
                                       "pins": {outer[2]: {"net": routed_net},
                                                outer[3]: {"new": patched + "_inner_net"},
                                                outer[1]: {"new": patched + "_net"}}}})
            cells_extra.append({"name": patched + "_inner", "source": "patch", "master": inner[0],
                                "pins": inner_pins})
            continue
        master, output, kept_pin, new_pin = gate
        patched = f"{unit(user)}.{args.prefix}_patch_{len(rectified)}"
        rectified.append({"net": routed_net, "to": {"new": patched + "_net"},
                          "gate": {"name": patched, "master": master,
                                   "pins": {kept_pin: {"net": routed_net}, new_pin: reference(new_net, user),
                                            output: {"new": patched + "_net"}}}})
    reconnect = []
    for cell, pin, net in changed:
        if (cell, pin) not in mended:
            reconnect.append({"cell": cell, "pin": pin, "to": reference(net, cell)})

    flops = []
    for cell in new_registers:
        master, pins = new.cells[cell]
        connections = {}
        for pin, net in sorted(pins.items()):
            if pin in outputs[master]:
                connections[pin] = {"new": net_name(net)}
            elif pin == "CLK":
                connections[pin] = {"clock": new_sig.of(net) if isinstance(new_sig.of(net), tuple) else None,
                                    "peers": sorted(peer for peer, _ in new.loads[net]
                                                    if peer in routed_names and peer not in new_registers)}
            else:
                connections[pin] = reference(net, cell)
        flops.append({"name": cell, "master": master, "pins": connections})

    cells = list(cells_extra)
    for index, cell in enumerate(order):
        module = cell.rsplit(".", 1)[0] if "." in cell else "top"
        cells.append({"name": f"{module}.{args.prefix}_{index}", "source": cell,
                      "master": new.cells[cell][0], "pins": copied[cell]})

    # Estimate of the layout's changes, on the routed netlist: the loads that
    # leave routed nets, the gates and antenna diodes left without a load,
    # and the nets whose pins change
    loads = {net: [(c, p) for c, p in pins if not ANTENNA.match(routed.cells[c][0])]
             for net, pins in routed.loads.items()}
    gained = set()
    for entry in rectified:
        if "gate" in entry:
            loads[entry["net"]] = [("<patch>", "A")]
        else:
            loads[entry["net"]] = []
    for entry in reconnect:
        cell, pin = entry["cell"], entry["pin"]
        old_net = routed.cells[cell][1].get(pin) if cell != "<port>" else None
        if old_net:
            loads[old_net] = [(c, p) for c, p in loads.get(old_net, []) if (c, p) != (cell, pin)]
    for entry in cells + flops + [e["gate"] for e in rectified if "gate" in e]:
        for connection in entry["pins"].values():
            if "net" in connection:
                gained.add(connection["net"])
    for net in gained:
        loads.setdefault(net, []).append(("<new>", "in"))
    dead, diodes, stack = set(), 0, [e["net"] for e in rectified] + \
        [routed.cells[e["cell"]][1].get(e["pin"]) for e in reconnect if e["cell"] != "<port>"]
    emptied = set()
    while stack:
        net = stack.pop()
        if not net or loads.get(net) or net in routed.output_ports or net in emptied:
            continue
        emptied.add(net)
        diodes += sum(1 for c, _ in routed.loads.get(net, ()) if ANTENNA.match(routed.cells[c][0]))
        driver = routed.driver.get(net)
        if not driver or driver[0] == "<port>":
            continue
        cell = driver[0]
        master, pins = routed.cells[cell]
        if SEQUENTIAL.match(master) or cell in dead:
            continue
        if any(loads.get(n) for p, n in pins.items() if p in outputs[master]):
            continue
        dead.add(cell)
        for p, n in pins.items():
            if p not in outputs[master]:
                loads[n] = [(c, q) for c, q in loads.get(n, []) if c != cell]
                stack.append(n)
    new_nets = set()
    for entry in cells + flops + [e["gate"] for e in rectified if "gate" in e]:
        new_nets.update(c["new"] for c in entry["pins"].values() if "new" in c)
    touched = (gained | {e["net"] for e in rectified}) - emptied
    estimate = {
        "cells_added": len(cells) + len(flops) + sum(1 for e in rectified if "gate" in e),
        "cells_removed": len(dead) + diodes,
        "nets_rerouted": len(new_nets) + len(touched) + 3 * len(flops),
    }

    result = {
        "rectified": rectified,
        "changed": reconnect,
        "flops": flops,
        "cells": cells,
        "removed_registers": removed_registers,
        "estimate": estimate,
    }
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=1, default=list)
    with open(args.tcl, "w") as handle:
        handle.write(f"# Written by scripts/eco_cones.py from {args.old} and {args.new}\n")
        handle.write("set eco_rectified {\n")
        for entry in rectified:
            gate = entry.get("gate")
            gate_text = ""
            if gate:
                pins = " ".join(f"{{{pin} {tcl_reference(ref)}}}" for pin, ref in gate["pins"].items())
                gate_text = f" {{{{{gate['name']}}} {gate['master']} {{{pins}}}}}"
            handle.write(f"  {{{{{entry['net']}}} {tcl_reference(entry['to'])}{gate_text}}}\n")
        handle.write("}\n")
        handle.write("set eco_changed {\n")
        for entry in reconnect:
            handle.write(f"  {{{{{entry['cell']}}} {entry['pin']} {tcl_reference(entry['to'])}}}\n")
        handle.write("}\n")
        for variable, entries in (("eco_flops", flops), ("eco_cells", cells)):
            handle.write(f"set {variable} {{\n")
            for entry in entries:
                pins = " ".join(f"{{{pin} {tcl_reference(ref)}}}" for pin, ref in entry["pins"].items())
                handle.write(f"  {{{{{entry['name']}}} {entry['master']} {{{pins}}}}}\n")
            handle.write("}\n")

    by_module = collections.Counter(c["name"].rsplit(".", 1)[0] for c in cells)
    with open(args.report, "w") as handle:
        handle.write(f"release netlist     {len(old.cells):7d} cells\n")
        handle.write(f"patched netlist     {len(new.cells):7d} cells\n")
        handle.write(f"changed sinks       {len(changed):7d}\n")
        handle.write(f"mended by moving    {len(mended):7d} (loads of {len(rectified)} routed nets)\n")
        handle.write(f"new registers       {len(new_registers):7d}\n")
        handle.write(f"removed registers   {len(removed_registers):7d}\n")
        handle.write(f"copied gates        {len(cells):7d}\n")
        handle.write(f"cuts proved         {prover.proofs - prover.refused:7d} of {prover.proofs} tried\n")
        handle.write("\nestimate of the layout's changes, before placement and repair\n")
        handle.write(f"  cells added       {estimate['cells_added']:7d} (copied gates, patch gates, flops)\n")
        handle.write(f"  cells removed     {estimate['cells_removed']:7d} (routed gates and diodes left without a load)\n")
        handle.write(f"  nets rerouted     {estimate['nets_rerouted']:7d} (new nets, routed nets whose loads change, "
                     f"and a clock leaf, scan enable and scan link for each flop)\n")
        handle.write("\ncopied gates by module\n")
        for module, count in sorted(by_module.items()):
            handle.write(f"  {module:24s} {count:5d}\n")
        handle.write("\nchanged sinks\n")
        for cell, pin, _ in changed:
            handle.write(f"  {cell}/{pin}\n")
        handle.write("\nrouted nets whose loads move to new logic\n")
        for routed_net, (gate, new_net) in rectify:
            if gate == "net":
                how = f"a copy of {new_net}"
            elif gate[0] in PAIR_GATES:
                how = f"{gate[2][0]} of itself and {gate[1][0]} of {new_net[0]} and {new_net[1]}"
            else:
                how = f"{gate[0]} of itself and {new_net}"
            handle.write(f"  {routed_net} gives its loads to {how}\n")
        handle.write("\nnew registers\n")
        for cell in new_registers:
            handle.write(f"  {cell}\n")
    print(open(args.report).read().split("\nchanged sinks")[0])


if __name__ == "__main__":
    main()
