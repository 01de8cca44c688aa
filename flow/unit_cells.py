#!/usr/bin/env python3
"""Cells, flops and area of each unit in the flat synthesized netlist."""

import glob
import os
import re
import sys

UNITS = ["u_ingress", "g_slice[0].u_slice", "g_slice[1].u_slice", "g_slice[2].u_slice",
         "g_slice[3].u_slice", "u_merge", "u_regs", "u_mbist"]


def cell_sizes():
    """Width times height of every cell and macro in the platform's LEF files."""
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = {}
    for path in glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")) + \
            [os.path.join(platform, "fakeregfile_128x64.lef")]:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def main(netlist):
    sizes = cell_sizes()
    instance = re.compile(r"^\s+(\S+)\s+\\?(\S+)\s+\(")
    totals = {}
    with open(netlist) as text:
        for line in text:
            match = instance.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire"):
                continue
            cell, name = match.groups()
            unit = next((u for u in UNITS if name.startswith(u + ".")), "top level")
            count, flops, area = totals.get(unit, (0, 0, 0.0))
            totals[unit] = (count + 1, flops + cell.startswith(("DFF", "SDF")), area + sizes.get(cell, 0.0))

    print(f"{'unit':24} {'cells':>8} {'flops':>8} {'area um2':>10}")
    for unit in UNITS + ["top level"]:
        if unit in totals:
            count, flops, area = totals[unit]
            print(f"{unit:24} {count:8d} {flops:8d} {area:10.1f}")
    count = sum(t[0] for t in totals.values())
    flops = sum(t[1] for t in totals.values())
    area = sum(t[2] for t in totals.values())
    print(f"{'total':24} {count:8d} {flops:8d} {area:10.1f}")


if __name__ == "__main__":
    main(sys.argv[1])
