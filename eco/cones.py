#!/usr/bin/env python3
"""Edit list of a functional ECO, from the old and new synthesized netlists.

Every register input, clock-gate enable, macro input and output port of the
new netlist is compared with the old one by its function over the registers,
ports and macro outputs, which both netlists name alike. The function is
read from 8,192 random patterns. Where it differs, or the point is new, the
new fan-in cone is copied out, stopping at any net that the routed database
already carries with the same function. The layout script applies the list.
"""

import argparse
import gzip
import json
import random
import re
import sys

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1

# A net this close to constant can match a different function by chance, so
# it is never taken from the old netlist.
MIN_ONES = 32


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# cell functions

def read_liberty(paths):
    """Returns {cell: {output pin: function}} and {cell: [input pins]}."""
    functions = {}
    inputs = {}
    for path in paths:
        cell = None
        pin = None
        direction = None
        with open_text(path) as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    inputs.setdefault(cell, [])
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    direction = match.group(1)
                    if direction == "input" and pin not in inputs[cell]:
                        inputs[cell].append(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and direction == "output":
                    functions[cell][pin] = match.group(1)
    return functions, inputs


def compile_function(text):
    """Turns a Liberty function into a Python expression over v[pin]."""
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"v\['([A-Za-z_]\w*)'\]\s+v\['", r"v['\1'] & v['", expression)
    return compile(expression, text, "eval")


# netlists

TOKEN = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+"


def net_list(value):
    value = value.strip()
    if value.startswith("{"):
        return [token.strip() for token in re.findall(TOKEN, value[1:-1])]
    return [value] if value else []


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.inputs = []
        self.outputs = []
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in [name.strip() for name in names.split(",")]:
                bits = [name]
                if width:
                    high, low = [int(part) for part in width[1:-1].split(":")]
                    bits = [f"{name}[{index}]" for index in range(low, high + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.cells = {}
        for match in re.finditer(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
            master, name, pins = match.groups()
            if master in ("input", "output", "wire", "assign"):
                continue
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\(((?:[^()]|\{[^}]*\})*)\)", pins):
                nets = net_list(value)
                if len(nets) == 1:
                    connections[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        connections[f"{pin}[{index}]"] = net
            self.cells[clean(name)] = (master, {pin: clean(net) for pin, net in connections.items()})


def clean(name):
    return name[1:] if name.startswith("\\") else name


def kind_of(master):
    if master.startswith(("DFF", "SDF")):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("TIEHI"):
        return "one"
    if master.startswith("TIELO"):
        return "zero"
    if master.startswith("fakeregfile"):
        return "macro"
    return "logic"


def leaf_value(label):
    """Random patterns of a leaf: half of them even, a quarter mostly 0 and a
    quarter mostly 1, so wide compares and reductions also toggle."""
    source = random.Random(label)
    quarter = PATTERNS // 4

    def word():
        return source.getrandbits(quarter)

    even = source.getrandbits(2 * quarter)
    sparse = word() & word() & word()
    dense = word() | word() | word()
    return even | (sparse << (2 * quarter)) | (dense << (3 * quarter))


class Evaluator:
    """Signatures of every net of a netlist over its leaves."""

    def __init__(self, netlist, functions, inputs, inverted=frozenset()):
        self.netlist = netlist
        self.inverted = inverted
        self.functions = functions
        self.inputs = inputs
        self.driver = {}
        self.leaf = {}
        for name, (master, pins) in netlist.cells.items():
            kind = kind_of(master)
            for pin, net in pins.items():
                output = pin in functions.get(master, {}) or (kind == "flop" and pin in ("QN", "Q")) or \
                    (kind == "gate" and pin == "GCLK") or (kind == "macro" and pin.startswith("rdata_out")) or \
                    (kind in ("one", "zero") and pin in ("H", "L"))
                if not output:
                    continue
                self.driver[net] = (name, pin)
                if kind == "flop":
                    self.leaf[net] = {"kind": "pin", "inst": name, "pin": pin}
                elif kind == "gate":
                    self.leaf[net] = {"kind": "pin", "inst": name, "pin": pin}
                elif kind == "macro":
                    self.leaf[net] = {"kind": "pin", "inst": name, "pin": pin}
                elif kind == "one":
                    self.leaf[net] = {"kind": "const", "value": 1}
                elif kind == "zero":
                    self.leaf[net] = {"kind": "const", "value": 0}
        for port in netlist.inputs:
            self.leaf[port] = {"kind": "port", "name": port}
        self.memo = {}

    def leaf_signature(self, net):
        leaf = self.leaf[net]
        if leaf["kind"] == "const":
            return MASK if leaf["value"] else 0
        if leaf["kind"] == "port":
            return leaf_value("port " + leaf["name"])
        value = leaf_value(f"pin {leaf['inst']} {leaf['pin']}")
        return ~value & MASK if leaf["inst"] in self.inverted else value

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in self.leaf:
                self.memo[current] = self.leaf_signature(current)
                stack.pop()
                continue
            if current not in self.driver:
                raise SystemExit(f"cones: net {current} has no driver")
            name, pin = self.driver[current]
            master, pins = self.netlist.cells[name]
            missing = [pins[input_pin] for input_pin in self.inputs[master]
                       if input_pin in pins and pins[input_pin] not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            values = {input_pin: self.memo[pins[input_pin]] for input_pin in self.inputs[master] if input_pin in pins}
            self.memo[current] = eval(self.compiled(master, pin), {}, {"v": values}) & MASK
            stack.pop()
        return self.memo[net]

    def reaches(self, net, leaves):
        """True if the cone of net contains one of the leaf instances."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.leaf:
                if self.leaf[current].get("inst") in leaves:
                    return True
                continue
            name, pin = self.driver[current]
            master, pins = self.netlist.cells[name]
            stack.extend(pins[input_pin] for input_pin in self.inputs[master] if input_pin in pins)
        return False

    def compiled(self, master, pin):
        key = (master, pin)
        if key not in COMPILED:
            COMPILED[key] = compile_function(self.functions[master][pin])
        return COMPILED[key]


COMPILED = {}


def sinks(netlist):
    """Compare points: {(instance, pin) or ('port', name): net}."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        kind = kind_of(master)
        if kind == "flop":
            points[(name, "D")] = pins["D"]
        elif kind == "gate":
            points[(name, "ENA")] = pins["ENA"]
        elif kind == "macro":
            for pin, net in pins.items():
                if not pin.startswith("rdata_out") and not pin.endswith("clk"):
                    points[(name, pin)] = net
    for port in netlist.outputs:
        points[("port", port)] = port
    return points


def clock_of(evaluator, name):
    """The clock gate or port that clocks a register."""
    net = evaluator.netlist.cells[name][1].get("CLK")
    return evaluator.driver.get(net, ("port", net))[0] if net not in evaluator.netlist.inputs else net


def tcl(value):
    """The edit list as a Tcl value, for the layout script."""
    if isinstance(value, dict):
        return " ".join(f"{{{key}}} {{{tcl(item)}}}" for key, item in sorted(value.items()))
    if isinstance(value, list):
        return " ".join(f"{{{tcl(item)}}}" for item in value)
    text = str(value)
    if any(char in text for char in "{}\\"):
        raise SystemExit(f"cones: {text} cannot be written for Tcl")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--flop", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions, inputs = read_liberty(args.liberty)
    old = Netlist(args.old)
    new = Netlist(args.new)
    routed = Netlist(args.routed)
    for netlist, label in ((old, "old"), (new, "new")):
        unknown = sorted({master for master, _ in netlist.cells.values()
                          if kind_of(master) == "logic" and master not in functions})
        if unknown:
            raise SystemExit(f"cones: no function for {label} cells {', '.join(unknown[:5])}")
    old_eval = Evaluator(old, functions, inputs)
    new_eval = Evaluator(new, functions, inputs)

    # compare points
    # A point that reads a new register has changed, however rarely the
    # patterns show it: a compare of seven new bits with 0 hardly ever fires.
    old_points = sinks(old)
    new_points = sinks(new)
    added_flops = sorted(name for name, (master, _) in new.cells.items()
                         if name not in old.cells and kind_of(master) == "flop")
    added_names = set(added_flops)
    changed = []
    for point, net in sorted(new_points.items()):
        instance, pin = point
        if instance in added_names:
            continue
        if instance != "port" and instance not in old.cells:
            raise SystemExit(f"cones: new point {instance}/{pin} is not a register")
        if point not in old_points:
            raise SystemExit(f"cones: {instance}/{pin} is not a point of the old netlist")
        if new_eval.signature(net) != old_eval.signature(old_points[point]) or new_eval.reaches(net, added_names):
            changed.append(point)
    gone = sorted(point for point in old_points if point not in new_points)
    if gone:
        raise SystemExit(f"cones: points of the old netlist are gone: {gone[:5]}")
    for point in changed + [(name, "D") for name in added_flops]:
        if point[0] != "port" and kind_of(new.cells[point[0]][0]) == "flop":
            if point[0] in old.cells and clock_of(new_eval, point[0]) != clock_of(old_eval, point[0]):
                raise SystemExit(f"cones: {point[0]} changed its clock")

    # registers that the layout stores inverted
    # Repair may store a register's complement and restore the polarity at
    # its loads, so a routed register's output is compared with the
    # synthesized one's until the set of inverted registers settles.
    registers = sorted(name for name, (master, _) in routed.cells.items()
                       if kind_of(master) == "flop" and name in old.cells)
    stored_inverted = frozenset()
    for _ in range(8):
        routed_eval = Evaluator(routed, functions, inputs, stored_inverted)
        found = set()
        unmatched = []
        for name in registers:
            routed_d = routed_eval.signature(routed.cells[name][1]["D"])
            old_d = old_eval.signature(old.cells[name][1]["D"])
            if routed_d == ~old_d & MASK:
                found.add(name)
            elif routed_d != old_d:
                unmatched.append(name)
        if frozenset(found) == stored_inverted:
            break
        stored_inverted = frozenset(found)
    else:
        raise SystemExit("cones: the inverted registers did not settle")
    if unmatched:
        raise SystemExit(f"cones: {len(unmatched)} routed registers match neither polarity: {unmatched[:5]}")

    # routed nets by function
    # Port nets are left alone: the layout holds them fixed.
    reusable = {}
    ports = set(routed.inputs + routed.outputs)
    for net, (name, pin) in routed_eval.driver.items():
        if net in ports or kind_of(routed.cells[name][0]) not in ("logic", "flop", "macro"):
            continue
        signature = routed_eval.signature(net)
        ones = bin(signature).count("1")
        if ones < MIN_ONES or ones > PATTERNS - MIN_ONES:
            continue
        reusable.setdefault(signature, (name, pin))
    for port in old.inputs:
        reusable.setdefault(old_eval.signature(port), ("port", port))

    # copy the cones
    nets = {}
    cells = []
    copied = set()
    reused = 0
    inverted = 0

    def boundary(key, signature):
        nonlocal reused, inverted
        found = reusable.get(signature)
        if found:
            reused += 1
            nets[key] = {"kind": "port", "name": found[1]} if found[0] == "port" else \
                {"kind": "pin", "inst": found[0], "pin": found[1]}
            return True
        found = reusable.get(~signature & MASK)
        if found:
            inverted += 1
            source = f"{key}_n"
            nets[source] = {"kind": "port", "name": found[1]} if found[0] == "port" else \
                {"kind": "pin", "inst": found[0], "pin": found[1]}
            nets[key] = {"kind": "new"}
            cells.append({"name": f"{args.prefix}{len(cells)}", "master": "INVx1_ASAP7_75t_R",
                          "pins": {"A": source, "Y": key}, "from": "inverted"})
            return True
        return False

    def copy(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in nets:
                continue
            if current in new_eval.leaf:
                leaf = new_eval.leaf[current]
                if leaf["kind"] == "pin" and leaf["inst"] not in routed.cells and leaf["inst"] not in added_flops:
                    raise SystemExit(f"cones: leaf {leaf['inst']} is not in the routed database")
                if leaf["kind"] == "pin" and leaf["inst"] in stored_inverted:
                    nets[f"{current}_n"] = dict(leaf)
                    nets[current] = {"kind": "new"}
                    cells.append({"name": f"{args.prefix}{len(cells)}", "master": "INVx1_ASAP7_75t_R",
                                  "pins": {"A": f"{current}_n", "Y": current}, "from": "inverted"})
                    continue
                nets[current] = dict(leaf)
                continue
            if not new_eval.reaches(current, added_names) and boundary(current, new_eval.signature(current)):
                continue
            name, pin = new_eval.driver[current]
            master, pins = new.cells[name]
            nets[current] = {"kind": "new"}
            # a cell with two outputs (a full adder) is copied once
            if name in copied:
                continue
            copied.add(name)
            cells.append({"name": f"{args.prefix}{len(cells)}", "master": master, "pins": dict(pins), "from": name})
            for input_pin in inputs[master]:
                if input_pin in pins:
                    stack.append(pins[input_pin])

    reconnect = []
    for point in changed:
        instance, pin = point
        net = new_points[point]
        copy(net)
        if instance == "port":
            reconnect.append({"port": pin, "net": net})
        elif instance in stored_inverted:
            complement = f"{net}_inverted"
            nets[complement] = {"kind": "new"}
            cells.append({"name": f"{args.prefix}{len(cells)}", "master": "INVx1_ASAP7_75t_R",
                          "pins": {"A": net, "Y": complement}, "from": "inverted register"})
            reconnect.append({"inst": instance, "pin": pin, "net": complement})
        else:
            reconnect.append({"inst": instance, "pin": pin, "net": net})
    flops = []
    for name in added_flops:
        master, pins = new.cells[name]
        copy(pins["D"])
        clock = clock_of(new_eval, name)
        peers = sorted(other for other, (other_master, other_pins) in new.cells.items()
                       if kind_of(other_master) == "flop" and other in routed.cells
                       and clock_of(new_eval, other) == clock)
        if not peers:
            raise SystemExit(f"cones: no routed register shares the clock of {name}")
        nets.setdefault(pins["QN"], {"kind": "new"})
        flops.append({"name": name, "master": args.flop, "D": pins["D"], "QN": pins["QN"],
                      "clock_peers": peers[:16], "synthesized": master})
    # a new register's output is a leaf of the cones above
    for flop in flops:
        nets[flop["QN"]] = {"kind": "new"}

    # cells that drive a net that is already an existing one are not needed
    stats = {"points": len(new_points), "changed_points": len(changed), "new_registers": len(flops),
             "inverted_registers": len(stored_inverted),
             "new_cells": len(cells), "reused_nets": reused, "inverted_nets": inverted}
    edits = {"nets": nets, "cells": cells, "flops": flops, "reconnect": reconnect,
             "changed": [f"{instance}/{pin}" for instance, pin in changed], "stats": stats}
    with open(args.out, "w") as out:
        json.dump(edits, out, indent=1, sort_keys=True)
    with open(args.out.rsplit(".", 1)[0] + ".tcl", "w") as out:
        out.write(f"set edits {{{tcl(edits)}}}\n")
    for instance, pin in changed:
        print(f"changed {instance}/{pin}")
    for flop in flops:
        print(f"new register {flop['name']}")
    print("cones: " + ", ".join(f"{key} {value}" for key, value in stats.items()))


if __name__ == "__main__":
    sys.exit(main())
