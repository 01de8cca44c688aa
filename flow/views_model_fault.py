#!/usr/bin/env python3
"""Plant a fault in a Liberty model: move one pin's timing group, or remove it."""

import re
import sys


def find_group(lines, pin, timing_type):
    """Line span of the first timing group of PIN with TIMING_TYPE."""
    depth = 0
    pin_depth = None
    group_start = None
    for number, line in enumerate(lines):
        stripped = line.strip()
        if pin_depth is None and stripped.startswith(f'pin("{pin}")'):
            pin_depth = depth
        elif pin_depth is not None and stripped.startswith("timing()"):
            group_start, group_depth = number, depth
        depth += line.count("{") - line.count("}")
        if group_start is not None and depth == group_depth:
            if f"timing_type : {timing_type};" in (text.strip() for text in lines[group_start:number + 1]):
                return group_start, number
            group_start = None
        if pin_depth is not None and depth == pin_depth:
            break
    raise SystemExit(f"no {timing_type} group on pin {pin}")


def move_values(line, delay):
    def shifted(match):
        return ",".join(f"{float(value) + delay:g}" for value in match.group(1).split(","))
    return re.sub(r'(?<=")([-0-9.,e]+)(?=")', shifted, line)


def main():
    action = sys.argv[1] if len(sys.argv) > 1 else None
    if action == "move" and len(sys.argv) == 7:
        pin, timing_type, delay, model, output = sys.argv[2:]
    elif action == "remove" and len(sys.argv) == 6:
        pin, timing_type, model, output = sys.argv[2:]
    else:
        raise SystemExit("usage: views_model_fault.py move PIN TIMING_TYPE PS MODEL OUTPUT\n"
                         "       views_model_fault.py remove PIN TIMING_TYPE MODEL OUTPUT")
    with open(model) as source:
        lines = source.readlines()

    start, end = find_group(lines, pin, timing_type)
    if action == "move":
        for number in range(start, end + 1):
            if lines[number].lstrip().startswith(("values(", '"')):
                lines[number] = move_values(lines[number], float(delay))
    else:
        del lines[start:end + 1]

    with open(output, "w") as target:
        target.writelines(lines)
    change = f"moved by {delay} ps" if action == "move" else "removed"
    print(f"{output}: {timing_type} group of {pin} {change}")


if __name__ == "__main__":
    main()
