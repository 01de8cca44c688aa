#!/usr/bin/env python3
"""Compare the port slacks of the test top level, block as model and flat."""

import sys

CHECKS = ("setup", "hold")


def read_slacks(path):
    pins = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 6 or fields[1] not in ("input", "output"):
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            name, direction, setup, _, hold, _ = fields
            slacks = {}
            for check, value in zip(CHECKS, (setup, hold)):
                slacks[check] = None if value == "-" else float(value)
            if name in pins:
                raise ValueError(f"{path}:{number}: {name} given twice")
            pins[name] = (direction, slacks)
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def main():
    label, tolerance, abstract_path, flat_path = sys.argv[1:]
    tolerance = float(tolerance)
    prefix = "views-timing-check"
    try:
        abstract = read_slacks(abstract_path)
        flat = read_slacks(flat_path)
    except (OSError, ValueError) as error:
        print(f"{prefix} FAIL: {label}: {error}")
        return 1

    faults = []
    for name in sorted(set(abstract) ^ set(flat)):
        side = "the abstract" if name in flat else "the flat block"
        faults.append(f"{name} is missing from {side}")

    largest = {check: None for check in CHECKS}
    timed = set()
    for name in sorted(set(abstract) & set(flat)):
        for check in CHECKS:
            model = abstract[name][1][check]
            reference = flat[name][1][check]
            if model is None and reference is None:
                continue
            timed.add(name)
            if model is None:
                faults.append(f"{name} {check} is timed flat ({reference:.2f} ps) but not in the abstract")
                continue
            if reference is None:
                faults.append(f"{name} {check} is timed in the abstract ({model:.2f} ps) but not flat")
                continue
            difference = model - reference
            if largest[check] is None or abs(difference) > abs(largest[check][3]):
                largest[check] = (name, model, reference, difference)
            if abs(difference) > tolerance:
                faults.append(f"{name} {check} slack is {model:.2f} ps in the abstract and {reference:.2f} ps flat, "
                              f"{abs(difference):.2f} ps apart")

    untimed = len(set(abstract) & set(flat)) - len(timed)
    print(f"{prefix}: {label}: {len(timed)} pins timed, {untimed} untimed on both sides")
    for check in CHECKS:
        if largest[check] is None:
            print(f"{prefix}: {label}: no {check} path on either side")
            continue
        name, model, reference, difference = largest[check]
        print(f"{prefix}: {label}: largest {check} difference {difference:+.2f} ps at {name} "
              f"(abstract {model:.2f} ps, flat {reference:.2f} ps)")
    if not timed:
        faults.append("no pin is timed on either side")
    for fault in faults:
        print(f"{prefix} FAIL: {label}: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
