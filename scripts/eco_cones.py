#!/usr/bin/env python3
"""Netlist difference of a functional ECO, as an edit list for the layout.

Compares the synthesized netlists before and after a change, register by
register, and writes the gates that the routed database needs so that every
changed register pin is driven as in the new netlist.
"""

import argparse
import collections
import fnmatch
import hashlib
import random
import re
import sys

SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbp|s?dfrbpq|sdfbbp|dlhq|dlhr|dlhrq|dllr|dllrq|s?lgcp)_\d+$")
BUFFER = re.compile(r"sg13g2_buf_\d+$")
# Flip-flops get their scan twin, as the scan stage of the block gives them.
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        self.ports = {}
        for match in PORT.finditer(text):
            direction, _, high, low, names = match.groups()
            for name in (n.strip() for n in names.split(",")):
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
        self.cells = {}
        self.pins = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire"):
                continue
            name = name.lstrip("\\")
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, value in CONNECTION.findall(body):
                value = value.strip()
                if value.startswith("{"):
                    bits = [bit.strip().lstrip("\\").strip() for bit in value.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        self.pins[name][f"{pin}[{index}]"] = bit
                elif pin not in directions.get(cell, {}) and f"{pin}[0]" in directions.get(cell, {}):
                    sys.exit(f"eco_cones: bus pin {name}/{pin} on {value} is not written bit by bit")
                elif value:
                    self.pins[name][pin] = value.lstrip("\\").strip()
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, pins in self.pins.items():
            cell = self.cells[name]
            for pin, net in pins.items():
                direction = directions.get(cell, {}).get(pin)
                if direction is None:
                    sys.exit(f"eco_cones: no direction for {cell}/{pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)
        self.signatures = {}

    def is_leaf(self, name):
        cell = self.cells[name]
        return bool(SEQUENTIAL.match(cell)) or not cell.startswith("sg13g2_")

    def signature(self, net):
        """Structural hash of the gates that drive a net, up to registers, macros and ports.
        Buffers are looked through, because synthesis places them by fanout."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                key = ("undriven", current)
            elif source[0] == "<port>":
                key = ("port", current)
            elif self.is_leaf(source[0]):
                key = ("leaf", source[0], source[1])
            else:
                name, pin = source
                inputs = sorted((p, n) for p, n in self.pins[name].items() if self.driver.get(n) != (name, p))
                pending = [n for _, n in inputs if n not in self.signatures]
                if pending:
                    stack.extend(pending)
                    continue
                if BUFFER.match(self.cells[name]):
                    self.signatures[current] = self.signatures[inputs[0][1]]
                    stack.pop()
                    continue
                key = ("gate", self.cells[name], pin, tuple((p, self.signatures[n]) for p, n in inputs))
            self.signatures[current] = hashlib.sha1(repr(key).encode()).hexdigest()
            stack.pop()
        return self.signatures[net]

    def simulate(self, functions, patterns):
        """Values of every net over the random patterns, from named leaves."""
        mask = (1 << patterns) - 1
        values = {}

        def leaf_value(key):
            seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
            generator = random.Random(seed)
            value = generator.getrandbits(patterns)
            # Biased quarters, so that wide compares and rare terms are also seen true
            rare = generator.getrandbits(patterns) & generator.getrandbits(patterns) & generator.getrandbits(patterns)
            common = generator.getrandbits(patterns) | generator.getrandbits(patterns) | generator.getrandbits(patterns)
            quarter = patterns // 4
            low = (1 << quarter) - 1
            return (value & ~(low << (2 * quarter)) & ~(low << (3 * quarter))
                    | (rare & (low << (2 * quarter))) | (common & (low << (3 * quarter)))) & mask

        for net in list(self.driver) + [n for n in self.loads if n not in self.driver]:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                source = self.driver.get(current)
                if source is None:
                    values[current] = 0
                elif source[0] == "<port>":
                    values[current] = leaf_value("port " + current)
                elif self.is_leaf(source[0]):
                    values[current] = leaf_value("pin " + source[0] + " " + source[1])
                else:
                    name, pin = source
                    function = functions.get(self.cells[name], {}).get(pin)
                    if function is None:
                        sys.exit(f"eco_cones: no function for {self.cells[name]}/{pin}")
                    inputs = {p: n for p, n in self.pins[name].items() if self.driver.get(n) != (name, p)}
                    pending = [n for n in inputs.values() if n not in values]
                    if pending:
                        stack.extend(pending)
                        continue
                    values[current] = eval(function, {}, {p: values[n] for p, n in inputs.items()}) & mask
                stack.pop()
        return values


def read_functions(liberty_path):
    functions = collections.defaultdict(dict)
    cell = pin = None
    for line in open(liberty_path):
        words = line.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) >= 3 and words[0] == "cell" and words[1] == "(":
            cell = words[2].strip('"')
        elif len(words) >= 3 and words[0] == "pin" and words[1] == "(":
            pin = words[2].strip('"')
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            if expression.strip() in ("0", "1"):
                expression = "0" if expression.strip() == "0" else "-1"
            functions[cell][pin] = expression
    return functions


def read_directions(lef_paths):
    directions = collections.defaultdict(dict)
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the released design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed design")
    parser.add_argument("--routed", required=True, help="routed netlist of the released design")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--changed", nargs="+", required=True,
                        help="registers whose data input the change rewrites (fnmatch patterns)")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    routed = Netlist(args.routed, directions)
    old_values = old.simulate(functions, args.patterns)
    new_values = new.simulate(functions, args.patterns)
    routed_values = routed.simulate(functions, args.patterns)
    # Nets of the released netlist by their structure, where the routed netlist
    # still has them with the same driver and the same values. Repair after
    # synthesis can rewire a gate behind an inverter pair, so that its net
    # carries the other polarity under the same name. Only a net built exactly
    # as in the released netlist is taken over; random values serve to reject
    # such nets and to find registers that change without being named, never
    # to match nets.
    old_by_structure = {}
    rewired = 0
    for net, source in old.driver.items():
        if source[0] != "<port>" and old.is_leaf(source[0]):
            continue
        if routed.driver.get(net) != source:
            continue
        if routed_values.get(net) != old_values[net]:
            rewired += 1
            continue
        old_by_structure.setdefault(old.signature(net), net)
    print(f"eco_cones: {rewired} nets of the routed netlist differ from their synthesized values, not reused")

    def named(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in args.changed)

    # Changed register and macro pins. The data input of a named register is
    # rewritten whatever the patterns show, because a change can hide in a term
    # that random values rarely make true. Every other pin must keep its values.
    changed = []
    added = []
    for name, cell in sorted(new.cells.items()):
        if not new.is_leaf(name):
            continue
        if name not in old.cells:
            if name in routed.cells:
                sys.exit(f"eco_cones: {name} is new here but stands in the routed netlist")
            added.append(name)
            continue
        if name not in routed.cells:
            sys.exit(f"eco_cones: register {name} is missing from the routed netlist")
        for pin, net in new.pins[name].items():
            if new.driver.get(net) == (name, pin):
                continue
            old_net = old.pins[name].get(pin)
            if named(name) and pin in ("D", "GATE"):
                changed.append((name, pin, net))
            elif old_net is None or old_values[old_net] != new_values[net]:
                sys.exit(f"eco_cones: {name}/{pin} changes but is not named as changed")
    unused = [pattern for pattern in args.changed
              if not any(fnmatch.fnmatchcase(name, pattern) for name, _, _ in changed)]
    if unused:
        sys.exit(f"eco_cones: no register matches {' '.join(unused)}")
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and new.driver.get(port) and old.driver.get(port):
            if old_values[port] != new_values[port] and not named(new.driver[port][0]):
                sys.exit(f"eco_cones: output port {port} changes")

    # Cones to copy, from the changed pins back to nets that the routed design already has
    copies = {}
    net_reference = {}

    def reference(net):
        if net in net_reference:
            return net_reference[net]
        source = new.driver.get(net)
        if source is None:
            sys.exit(f"eco_cones: net {net} of the new netlist has no driver")
        if source[0] == "<port>":
            result = f"port {net}"
        elif source[0] in added:
            result = f"new {args.prefix}net_{len(net_reference)}"
        elif new.is_leaf(source[0]):
            result = f"pin {source[0]} {source[1]}"
        elif new.signature(net) in old_by_structure:
            result = f"net {old_by_structure[new.signature(net)]}"
        else:
            result = f"new {args.prefix}net_{len(net_reference)}"
            copies.setdefault(source[0], None)
        net_reference[net] = result
        return result

    work = [net for _, _, net in changed]
    for name in added:
        work.extend(net for pin, net in new.pins[name].items() if new.driver.get(net) != (name, pin))
    seen = set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        reference(net)
        source = new.driver.get(net)
        if source and source[0] in copies and copies[source[0]] is None:
            copies[source[0]] = f"{args.prefix}{len(copies)}"
            work.extend(n for p, n in new.pins[source[0]].items() if new.driver.get(n) != (source[0], p))

    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/eco_cones.py from {args.old} and {args.new}\n")
        out.write(f"# {len(added)} registers added, {len(changed)} register pins changed, "
                  f"{len(copies)} gates copied\n")
        for name in added:
            cell = new.cells[name]
            out.write(f"register {name} {SCAN_TWIN.get(cell, cell)}\n")
        for source, copy in sorted(copies.items(), key=lambda item: int(item[1][len(args.prefix):])):
            out.write(f"gate {copy} {new.cells[source]}\n")
        for name in added:
            for pin, net in sorted(new.pins[name].items()):
                out.write(f"connect {name} {pin} {reference(net)}\n")
        for source, copy in sorted(copies.items(), key=lambda item: int(item[1][len(args.prefix):])):
            for pin, net in sorted(new.pins[source].items()):
                out.write(f"connect {copy} {pin} {reference(net)}\n")
        for name, pin, net in changed:
            out.write(f"reconnect {name} {pin} {reference(net)}\n")
    print(f"eco_cones: {len(added)} registers added, {len(changed)} register pins changed, "
          f"{len(copies)} gates copied, {len(set(n for n, _, _ in changed))} registers rewired")


if __name__ == "__main__":
    main()
