#!/usr/bin/env python3
"""Holds the sign-off run's static drop to 2.4 r, with r from the composed virus."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--virus", required=True, help="virus.txt of make power-virus")
    parser.add_argument("--scale", type=float, default=2.4, help="drop allowed at the virus's power, in %%")
    args = parser.parse_args()

    try:
        virus = open(args.virus).read()
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        print(f"check-ir-window FAIL: {error}")
        return 1
    ratio = re.search(r"^ratio (\d+\.\d+)$", virus, re.M)
    if not ratio:
        print(f"check-ir-window FAIL: no ratio in {args.virus}")
        return 1
    ratio = float(ratio.group(1))
    limit = args.scale * ratio

    items = report.get("checks", {}).get("ir", {}).get("items", [])
    drops = {}
    for item in items:
        found = re.match(r"(\d+(?:\.\d+)?) % ", item.get("text", ""))
        if item.get("name", "").startswith("drop/") and found:
            drops[item["name"][5:]] = float(found.group(1))
    if sorted(drops) != ["VDD", "VSS"]:
        print(f"check-ir-window FAIL: the ir check of {args.report} gives no drop for both rails ({sorted(drops)})")
        return 1

    failed = 0
    for rail, drop in sorted(drops.items()):
        verdict = "within" if drop <= limit else "over"
        failed += drop > limit
        print(f"  {rail}: {drop:.3f}% at the window's power, {verdict} 2.4 r = {limit:.3f}% (r = {ratio:.4f})")
    print(f"check-ir-window {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
