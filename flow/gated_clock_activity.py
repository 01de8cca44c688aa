#!/usr/bin/env python3
"""Rising edges of one clock gate's tree in a window's activity dump."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")


def clean(name):
    return name.strip().lstrip("\\")


def gated_tree(netlist, gate):
    """Nets of the gate's output and of the buffers that it drives."""
    with open(netlist) as stream:
        text = stream.read()
    drivers = {}
    gate_output = None
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(body)}
        if clean(name) == gate:
            gate_output = pins.get("GCLK")
        if cell.startswith(("BUF", "CKINV", "INV")) and "A" in pins and "Y" in pins:
            drivers.setdefault(pins["A"], []).append(pins["Y"])
    if gate_output is None:
        raise ValueError(f"no clock gate {gate} with a GCLK pin in {netlist}")
    tree = [gate_output]
    for net in tree:
        tree.extend(drivers.get(net, []))
    return tree


def count_edges(vcd, nets, reference):
    """Rising edges of each net, read from the dump's top scope of the design."""
    wanted = set(nets) | {reference}
    codes = {}
    edges = {}
    scopes = []
    with open(vcd) as stream:
        for line in stream:
            if line.startswith("$scope"):
                scopes.append(line.split()[2])
            elif line.startswith("$upscope"):
                scopes.pop()
            elif line.startswith("$var") and len(scopes) == 2:
                fields = line.split()
                name = clean(fields[4])
                if name in wanted:
                    codes[fields[3]] = name
            elif line.startswith("$enddefinitions"):
                break
        missing = wanted - set(codes.values())
        if missing:
            raise ValueError(f"{len(missing)} nets are not in the dump, for example {sorted(missing)[0]}")
        edges = {name: 0 for name in wanted}
        value = {code: None for code in codes}
        for line in stream:
            if line[0] in "01xz" and line[1:].rstrip() in codes:
                code = line[1:].rstrip()
                if line[0] == "1" and value[code] == "0":
                    edges[codes[code]] += 1
                value[code] = line[0]
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--gate", required=True, help="clock gate instance")
    parser.add_argument("--reference", default="core_clk", help="clock that must run in the window")
    parser.add_argument("--label", default="gated-clock")
    args = parser.parse_args()

    try:
        tree = gated_tree(args.netlist, args.gate)
        edges = count_edges(args.vcd, tree, args.reference)
    except (OSError, ValueError) as error:
        print(f"{args.label} FAIL: {error}")
        return 1

    reference = edges[args.reference]
    gated = sum(edges[net] for net in tree)
    if reference < 100:
        print(f"{args.label} FAIL: only {reference} {args.reference} edges in the dump")
        return 1
    busiest = max(tree, key=lambda net: edges[net])
    summary = (f"{gated} rising edges on the {len(tree)} nets of {args.gate}'s tree "
               f"against {reference} on {args.reference}")
    if gated:
        print(f"{args.label} FAIL: {summary}, {edges[busiest]} on {busiest}")
        return 1
    print(f"{args.label} PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
