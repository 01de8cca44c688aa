#!/usr/bin/env python3
"""Plusargs of one sign-off bench run, from the design file of a sign-off config.

  plusargs.py SIGNOFF_TOML TESTS

Prints the bench.plusargs entry whose +test= list is TESTS, or else the one
entry whose list begins with TESTS.
"""
import json
import sys
import tomllib


def main():
    config, wanted = sys.argv[1], sys.argv[2]
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    design = settings.get("design")
    if not design:
        sys.exit(f"plusargs: no design file in {config}")
    for name, value in settings.get("vars", {}).items():
        design = design.replace(f"${name}", value)
    if "$" in design:
        sys.exit(f"plusargs: {design} names an unknown variable")
    with open(design) as handle:
        entries = json.load(handle)["bench"]["plusargs"]

    tests = {}
    for entry in entries:
        words = [word for word in entry.split() if word.startswith("+test=")]
        if len(words) == 1:
            tests[entry] = words[0][len("+test="):]
    exact = [entry for entry, names in tests.items() if names == wanted]
    begun = [entry for entry, names in tests.items() if names.startswith(wanted + ",")]
    chosen = exact or begun
    if len(chosen) != 1:
        sys.exit(f"plusargs: {len(chosen)} entries of {design} for +test={wanted}")
    print(chosen[0])


if __name__ == "__main__":
    main()
