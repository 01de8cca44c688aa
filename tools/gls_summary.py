#!/usr/bin/env python3
"""Verdict of one timed poppy run: bench result, SDF annotation and timing checks.

  gls_summary.py LABEL LOG VIOLATIONS STATUS PASS_REGEX DELAYS SECONDS

DELAYS is the SDF value that the run must have taken (Min or Max). Prints
one line and exits 0 only when the run passed.
"""
import re
import sys

SDF = re.compile(
    r"^\[sdf\] \S+ \((\w+), scope \S+\): cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\); "
    r"IOPATH (\d+) \((\d+) applied\); INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\); "
    r"TIMINGCHECK (\d+) \((\d+) applied\);.* parse errors (\d+);.*macro shells: (\d+)/(\d+) matched")
CHECKS = re.compile(r"^\[tchk\] timing checks \(notifier x-injection ON.*\): (\d+) violation\(s\) on (\d+) instance\(s\)")
VERDICT = re.compile(r"^(BENCH )?(PASS|FAIL)\b")


def main():
    label, log, violations, status, pass_regex, delays, seconds = sys.argv[1:8]
    status = int(status)
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()

    faults = []
    verdict = [line for line in lines if VERDICT.match(line)]
    if not verdict:
        faults.append("no bench verdict")
    elif not re.search(pass_regex, verdict[-1]):
        faults.append(verdict[-1])
    if status != 0:
        faults.append(f"exit {status}" + (", time-out" if status == 124 else ""))

    annotated = "no SDF annotation"
    sdf = [SDF.match(line) for line in lines if line.startswith("[sdf]")]
    sdf = [match for match in sdf if match]
    if len(sdf) != 1:
        faults.append("no SDF annotation summary" if not sdf else "more than one SDF")
    else:
        taken = sdf[0].group(1)
        (cells, cell_total, not_found, mismatch, paths, paths_applied, wires, wires_applied,
         unresolved, checks, checks_applied, parse_errors, macros, macro_total) = map(int, sdf[0].groups()[1:])
        annotated = f"{cells} of {cell_total} cells annotated"
        if taken != delays:
            faults.append(f"{taken} delays taken, not {delays}")
        if cells != cell_total or not_found or mismatch or macros != macro_total:
            faults.append(f"{cell_total - cells} cells and {macro_total - macros} macros not annotated")
        if paths_applied != paths or wires_applied != wires or unresolved or checks_applied != checks:
            faults.append(f"SDF rows left out: {paths - paths_applied} paths, {wires - wires_applied} wires, "
                          f"{checks - checks_applied} checks")
        if parse_errors:
            faults.append(f"{parse_errors} SDF parse errors")

    summary = [CHECKS.match(line) for line in lines if line.startswith("[tchk]")]
    summary = [match for match in summary if match]
    rows = []
    try:
        with open(violations) as handle:
            table = handle.read().splitlines()
        if not table or not table[0].startswith("t\tinstance"):
            faults.append(f"{violations} has no header")
        rows = table[1:]
    except OSError:
        faults.append(f"{violations} is missing")
    if len(summary) != 1:
        faults.append("no timing check summary")
        count = len(rows)
    else:
        count = int(summary[0].group(1))
        if count != len(rows):
            faults.append(f"{count} violations counted, {len(rows)} listed")
    if count:
        kinds = {}
        for row in rows:
            kind = row.split("\t")[3] if row.count("\t") >= 3 else "?"
            kinds[kind] = kinds.get(kind, 0) + 1
        first = rows[0].split("\t") if rows else ["?", "?", "?", "?"]
        listed = ", ".join(f"{kind.lower()} {number}" for kind, number in sorted(kinds.items()))
        faults.append(f"{count} timing violations ({listed}), first {first[3].lower()} at {first[1]} ({first[0]} ps)")

    if faults:
        print(f"  {label}: FAIL, {'; '.join(faults)}, {seconds} s ({log})")
        sys.exit(1)
    print(f"  {label}: PASS, {annotated}, 0 timing violations, {seconds} s ({verdict[-1]})")


if __name__ == "__main__":
    main()
