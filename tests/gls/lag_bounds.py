#!/usr/bin/env python3
"""Bounds on the clock lag of hpt_top_lagged.sv from a corner's SDF log.

  lag_bounds.py SDF_LOG LAG_NS

Prints each bound and exits 1 unless LAG_NS lies inside all of them.
"""
import re
import sys

# Inputs change this long after the bench's rising edge: the sign-off bench
# drives 0.1 ns after it, and the BIST bench drives the link at the falling
# edge of its 1.25 ns ing_clk.
DRIVES = {
    "core_clk": [("rpt_tready", "at +0.1 ns", 100.0)],
    "ing_clk": [("link_data", "at +0.1 ns", 100.0), ("link_data", "at the falling edge", 625.0)],
}
EARLIEST_DRIVE = 100.0

GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (\S+)$")
ROW = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def sections(path):
    found = {}
    name = None
    with open(path, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("== "):
                name = line[3:]
                found[name] = []
            elif name:
                found[name].append(line)
    return found


def groups(lines, section):
    table = {}
    group = None
    for line in lines:
        match = GROUP.match(line)
        if match:
            group = (match.group(1), match.group(2))
            table[group] = []
            continue
        match = ROW.match(line)
        if match and group:
            table[group].append((match.group(1), float(match.group(3)), float(match.group(4))))
        elif group and line.strip() and not line.startswith(("Endpoint", "---", " ")):
            sys.exit(f"lag_bounds: unparsed line in {section}: {line}")
    for group, rows in table.items():
        if not rows:
            sys.exit(f"lag_bounds: no path in {section}, {group[0]} group {group[1]}")
    return table


def need(table, key, section):
    if key not in table:
        sys.exit(f"lag_bounds: no {key[0]} group {key[1]} in {section}")
    return table[key]


def main():
    log, lag = sys.argv[1], float(sys.argv[2]) * 1000.0
    found = sections(log)
    corner = next((name.split()[1] for name in found if name.startswith("corner ")), None)
    if not corner:
        sys.exit(f"lag_bounds: no corner line in {log}")
    for section in ("outputs, latest and earliest", "inputs, latest and earliest"):
        if section not in found:
            sys.exit(f"lag_bounds: no section '{section}' in {log}")
    outputs = groups(found["outputs, latest and earliest"], "outputs")
    inputs = groups(found["inputs, latest and earliest"], "inputs")

    above = []
    below = []
    for clock in ("core_clk", "ing_clk"):
        name, actual = max(((row[0], row[1]) for row in need(outputs, ("max_delay/setup", clock), "outputs")),
                           key=lambda row: row[1])
        above.append((actual, f"output {name}", f"arrival {actual:.1f} ps"))
        slack = min(row[2] for row in need(inputs, ("min_delay/hold", clock), "inputs"))
        above.append((-slack - EARLIEST_DRIVE, f"{clock} inputs at +0.1 ns, hold", f"slack {slack:.1f} ps at the pin"))
        slack = min(row[2] for row in need(inputs, ("max_delay/setup", clock), "inputs"))
        for port, when, drive in DRIVES[clock]:
            below.append((slack - drive, f"{port} {when}, setup", f"slack {slack:.1f} ps at the pin"))

    low = max(above)
    high = min(below)
    print(f"{corner} clock lag bounds ({log})")
    for limit, what, figure in sorted(above, reverse=True):
        print(f"  above {limit:6.1f} ps: {what} ({figure})")
    for limit, what, figure in sorted(below):
        print(f"  below {limit:6.1f} ps: {what} ({figure})")
    if low[0] < lag < high[0]:
        print(f"{corner} lag {lag:.0f} ps: {lag - low[0]:.0f} ps above {low[1]}, {high[0] - lag:.0f} ps below {high[1]}")
        return
    print(f"{corner} lag {lag:.0f} ps: FAIL, outside {low[0]:.0f} to {high[0]:.0f} ps")
    sys.exit(1)


if __name__ == "__main__":
    main()
