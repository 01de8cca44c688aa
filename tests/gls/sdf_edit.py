#!/usr/bin/env python3
"""Copy of an SDF file with the timing checks of listed instances taken out.

  sdf_edit.py IN OUT --no-checks LIST

LIST holds one instance pattern a line, in the netlist's own names with '*'
as the only wildcard, and '#' comments.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf_in")
    parser.add_argument("sdf_out")
    parser.add_argument("--no-checks", required=True)
    args = parser.parse_args()

    patterns = read_patterns(args.no_checks)
    if not patterns:
        sys.exit(f"sdf_edit: no pattern in {args.no_checks}")
    rules = [(pattern, matcher(pattern)) for pattern in patterns]
    hits = {pattern: 0 for pattern in patterns}
    instance = None
    skipping = 0
    removed_rows = 0
    with open(args.sdf_in) as source, open(args.sdf_out, "w") as target:
        for line in source:
            match = INSTANCE.match(line)
            if match:
                instance = unescape(match.group(1))
                unchecked = False
                for pattern, rule in rules:
                    if rule.match(instance):
                        hits[pattern] += 1
                        unchecked = True
                        break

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
    print(f"  {removed_rows} check rows removed")
    stale = [pattern for pattern, count in hits.items() if count == 0]
    if stale:
        sys.exit(f"sdf_edit: no instance matches {', '.join(stale)}")


if __name__ == "__main__":
    main()
