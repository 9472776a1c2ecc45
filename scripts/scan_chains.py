#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py
# Scan chain lengths traced through a netlist
# ==============================================================================

import argparse
import re
import sys

CHAINS = 4

# Hold repair puts buffers and delay cells into the chains. An inverter pair
# is allowed too, and an odd count flips the data, which the shift run must
# then expect.
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"^sg13g2_inv_\w+$")

# A multiplexer whose select is scan_en passes its A1 input in shift, as the
# one in front of a partition's scan input does.
SELECT = re.compile(r"^sg13g2_mux2_\w+$")

TOKEN = re.compile(r"\\\S+|\d+'[bhd][0-9a-fA-FxXzZ]+|[A-Za-z_][\w$]*(?:\[\d+\])?|[(){},;.=]")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.instances = []
        self.assigns = {}


def read_netlist(path, modules):
    stream = list(tokens(open(path).read()))
    position = 0
    module = None
    while position < len(stream):
        token = stream[position]
        if token == "module":
            module = Module(stream[position + 1])
            modules[module.name] = module
            position = stream.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token == "assign":
            end = stream.index(";", position)
            words = stream[position + 1:end]
            if len(words) != 3 or words[1] != "=":
                raise SystemExit(f"scan_chains: {path}: assign {' '.join(words)} is not read")
            module.assigns[words[0]] = words[2]
            position = end + 1
        else:
            end = stream.index(";", position)
            if token not in ("input", "output", "inout", "wire"):
                module.instances.append(instance(stream[position:end]))
            position = end + 1
    return modules


def instance(words):
    master, name = words[0], words[1]
    pins = {}
    position = 3
    while position < len(words) - 1:
        if words[position] == ".":
            pin = words[position + 1]
            depth, start = 0, position + 2
            for end in range(start, len(words)):
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                if depth == 0:
                    break
            pins[pin] = [word for word in words[start + 1:end] if word not in "{},"]
            position = end + 1
        else:
            position += 1
    return master, name, pins


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

def drivers(module, modules):
    found = {net: ("buffer", "assign", source) for net, source in module.assigns.items()}
    for master, name, pins in module.instances:
        if "SCD" in pins and "Q" in pins:
            for net in pins["Q"]:
                found[net] = ("flop", name, pins["SCD"][0])
        elif SELECT.match(master) and all(pin in pins for pin in ("A0", "A1", "S", "X")):
            found[pins["X"][0]] = ("select", name, (pins["A1"][0], pins["S"][0]))
        elif BUFFER.match(master) or INVERTER.match(master):
            inputs = [pin for pin in pins if pin == "A"]
            outputs = [pin for pin in pins if pin in ("X", "Y")]
            if inputs and outputs:
                kind = "inverter" if INVERTER.match(master) else "buffer"
                found[pins[outputs[0]][0]] = (kind, name, pins["A"][0])
        elif master in modules:
            # Bus pins are written from the highest bit down.
            outputs, inputs = pins.get("scan_out", []), pins.get("scan_in", [])
            for index, net in enumerate(outputs):
                chain = len(outputs) - 1 - index
                found[net] = ("partition", name, (master, chain, inputs[index]))
    return found


def trace(module, modules, chain, lengths):
    """Walks back from scan_out to scan_in and returns the chain's flops, its
    inversion and its segments from scan_in on, as (name, flops) pairs."""
    found = drivers(module, modules)
    net = f"scan_out[{chain}]"
    own, segments, inverted, length = set(), [], 0, 0
    while net != f"scan_in[{chain}]":
        if net not in found:
            raise ChainBroken(f"{module.name} chain {chain}: net {net} is driven by no scan flop, "
                              f"buffer, inverter or partition, {length} flops from scan_out")
        kind, name, source = found[net]
        if kind == "flop":
            if name in own:
                raise ChainBroken(f"{module.name} chain {chain}: loop through {name}")
            own.add(name)
            length += 1
            if segments and segments[-1][0] == module.name:
                segments[-1][1] += 1
            else:
                segments.append([module.name, 1])
            net = source
        elif kind == "partition":
            master, inner, net = source
            if (master, inner) not in lengths:
                raise ChainBroken(f"{module.name} chain {chain}: {name} has no traced chain {inner}")
            flops, flipped = lengths[(master, inner)]
            length += flops
            inverted ^= flipped
            segments.append([name, flops])
        elif kind == "select":
            net, select = source
            if not shift_select(found, select):
                raise ChainBroken(f"{module.name} chain {chain}: {name} is not selected by scan_en "
                                  f"in shift, {length} flops from scan_out")
        else:
            inverted ^= kind == "inverter"
            net = source
    return own, inverted, length, segments[::-1]


def shift_select(found, net):
    """Whether a select net is scan_en itself, behind buffers or an even
    number of inverters."""
    inverted = False
    for _ in range(64):
        if net == "scan_en":
            return not inverted
        if net not in found or found[net][0] not in ("buffer", "inverter"):
            return False
        kind, _, net = found[net]
        inverted ^= kind == "inverter"
    return False


class ChainBroken(Exception):
    pass


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+", help="the top's netlist last")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        read_netlist(path, modules)
    if arguments.top not in modules:
        raise SystemExit(f"scan_chains: no module {arguments.top}")

    lengths = {}
    failed = False
    lines = []
    order = [name for name in modules if name != arguments.top] + [arguments.top]
    for name in order:
        module = modules[name]
        scan_flops = {instance[1] for instance in module.instances if "SCD" in instance[2]}
        chained = set()
        for chain in range(CHAINS):
            try:
                own, inverted, length, segments = trace(module, modules, chain, lengths)
            except ChainBroken as error:
                print(f"FAIL {error}")
                failed = True
                continue
            lengths[(name, chain)] = (length, inverted)
            chained.update(own)
            parts = " + ".join(f"{segment} {flops}" for segment, flops in segments)
            print(f"{name} chain {chain}: {length} flops ({parts}), "
                  f"{'inverted' if inverted else 'not inverted'}")
            if name == arguments.top:
                lines.append(f"{chain} {length} {inverted}")
        missing = scan_flops - chained
        if missing:
            print(f"FAIL {name}: {len(missing)} of {len(scan_flops)} scan flops on no chain, "
                  f"such as {sorted(missing)[0]}")
            failed = True

    if failed:
        return 1
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
