#!/usr/bin/env python3
"""Copy of an SDF file with the timing checks of listed instances taken out.

  sdf_edit.py IN OUT --no-checks LIST [--shorten LIST]

Each LIST holds one instance pattern a line, in the netlist's own names with
'*' as the only wildcard, and '#' comments. --shorten sets every IOPATH delay
of its instances to zero, to make a fault.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")
IOPATH = re.compile(r"^\s*\(IOPATH (\((pos|neg)edge \S+\)|\S+) \S+( \([-\d.:]*\))+\)+\s*$")
TRIPLE = re.compile(r"\([-\d.:]*\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_patterns(path):
    patterns = []
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            if text:
                patterns.append(text)
    return patterns


def matcher(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def read_rules(path):
    patterns = read_patterns(path)
    if not patterns:
        sys.exit(f"sdf_edit: no pattern in {path}")
    return [(pattern, matcher(pattern)) for pattern in patterns], {pattern: 0 for pattern in patterns}


def first_match(rules, hits, instance):
    for pattern, rule in rules:
        if rule.match(instance):
            hits[pattern] += 1
            return True
    return False


def zero_delays(line):
    return TRIPLE.sub(lambda m: re.sub(r"-?\d+(\.\d*)?", "0.000", m.group(0)), line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf_in")
    parser.add_argument("sdf_out")
    parser.add_argument("--no-checks", required=True)
    parser.add_argument("--shorten")
    args = parser.parse_args()

    rules, hits = read_rules(args.no_checks)
    short_rules, short_hits = read_rules(args.shorten) if args.shorten else ([], {})
    instance = None
    unchecked = shortened = False
    skipping = 0
    removed_rows = 0
    zeroed_rows = 0
    with open(args.sdf_in) as source, open(args.sdf_out, "w") as target:
        for line in source:
            match = INSTANCE.match(line)
            if match:
                instance = unescape(match.group(1))
                unchecked = first_match(rules, hits, instance)
                shortened = first_match(short_rules, short_hits, instance)

            # An arc row must hold its delays on one line, or it can't be
            # shortened here.
            if shortened and "(IOPATH" in line:
                if not IOPATH.match(line):
                    sys.exit(f"sdf_edit: IOPATH row of {instance} not understood: {line.strip()}")
                line = zero_delays(line)
                zeroed_rows += 1

            # The TIMINGCHECK block of a matched instance is dropped whole,
            # counting parentheses since its rows may span lines.
            if skipping:
                skipping += line.count("(") - line.count(")")
                removed_rows += skipping > 0
                continue
            if instance is not None and unchecked and line.strip().startswith("(TIMINGCHECK"):
                skipping = line.count("(") - line.count(")")
                continue
            target.write(line)

    for pattern, count in hits.items():
        print(f"  {pattern}: {count} instances without checks")
    for pattern, count in short_hits.items():
        print(f"  {pattern}: {count} instances with zero delays")
    if short_hits:
        print(f"  {zeroed_rows} arc rows set to zero")
    print(f"  {removed_rows} check rows removed")
    stale = [pattern for pattern, count in {**hits, **short_hits}.items() if count == 0]
    if stale:
        sys.exit(f"sdf_edit: no instance matches {', '.join(stale)}")


if __name__ == "__main__":
    main()
