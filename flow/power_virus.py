#!/usr/bin/env python3
"""Power virus composed from the workload's update and report windows."""

import argparse
import csv
import sys
from fractions import Fraction

SLICES = ("slice0", "slice1", "slice2", "slice3")
SCALED = SLICES + ("crossbar",)
# The link feeds at most 8/9 of the slices' update rate at 900 MHz, and 8/10
# at 1 GHz (--rate-scale 10/8).
RATE_SCALE = Fraction(9, 8)
IR_LIMIT_PCT = 2.4


class TableError(Exception):
    pass


def read_table(path):
    """Rows of a per-instance power table, in watts, with its comment lines."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise TableError(str(error))
    notes = [line.lstrip("# ") for line in lines if line.startswith("#")]
    rows = list(csv.reader((line for line in lines if line and not line.startswith("#")), delimiter="\t"))
    if len(rows) < 2:
        raise TableError(f"{path} has no rows")

    header = [name.strip().lower() for name in rows[0]]

    def column(*names):
        for index, name in enumerate(header):
            if any(name == wanted or name.startswith(wanted + "_") for wanted in names):
                return index
        return None

    # A sign-off table may give milliwatts; its column names tell.
    scale = 1e-3 if any(name.endswith("_mw") for name in header) else 1.0
    where = {key: column(*names) for key, names in (
        ("instance", ("instance", "name", "inst")),
        ("unit", ("unit",)),
        ("internal", ("internal",)),
        ("switching", ("switching",)),
        ("leakage", ("leakage",)),
    )}
    missing = [key for key in ("instance", "internal", "switching", "leakage") if where[key] is None]
    if missing:
        raise TableError(f"{path}: no column for {', '.join(missing)} in {rows[0]}")

    table = {}
    for number, row in enumerate(rows[1:], start=2):
        try:
            values = {key: float(row[where[key]]) * scale for key in ("internal", "switching", "leakage")}
        except (ValueError, IndexError):
            raise TableError(f"{path}: line {number} does not parse: {row}")
        values["unit"] = row[where["unit"]] if where["unit"] is not None else None
        # The sign-off table names instances without the escapes of ours.
        table[row[where["instance"]].replace("\\", "")] = values
    return table, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--update", required=True, help="per-instance power of the update window")
    parser.add_argument("--report", required=True, help="per-instance power of a report window")
    parser.add_argument("--units", help="table whose unit column names each instance's unit")
    parser.add_argument("--macro-mw", type=float, default=2.0, help="power counted for each macro")
    parser.add_argument("--rate-scale", type=Fraction, default=RATE_SCALE,
                        help="factor on the slices' and crossbar's dynamic power, such as 10/8")
    parser.add_argument("--also-scale", default="",
                        help="more units whose dynamic power takes the factor, comma separated, such as ingress")
    parser.add_argument("--out", required=True, help="summary file")
    parser.add_argument("--instances", required=True, help="per-instance virus power, written")
    args = parser.parse_args()

    try:
        update, update_notes = read_table(args.update)
        report, report_notes = read_table(args.report)
        units = read_table(args.units)[0] if args.units else update
    except TableError as error:
        print(f"power-virus FAIL: {error}")
        return 1

    unnamed = [name for name in update if units.get(name, {}).get("unit") is None]
    if unnamed:
        print(f"power-virus FAIL: {len(unnamed)} instances have no unit, for example {unnamed[0]}")
        return 1
    absent = [name for name in update if name not in report]
    if absent:
        print(f"power-virus FAIL: {len(absent)} instances of the update window are not in the report window")
        return 1

    macro_w = args.macro_mw * 1e-3
    also = tuple(unit for unit in args.also_scale.split(",") if unit)
    unknown = [unit for unit in also if not any(units[name]["unit"] == unit for name in update)]
    if unknown:
        print(f"power-virus FAIL: no instance of unit {', '.join(unknown)} to scale")
        return 1
    groups = {}
    rows = []
    for name, power in update.items():
        unit = units[name]["unit"]
        window = power["internal"] + power["switching"] + power["leakage"]
        if unit == "macro":
            window = virus = macro_w
            group = "macros"
        elif unit in SCALED or unit in also:
            dynamic = power["internal"] + power["switching"]
            virus = float(args.rate_scale) * dynamic + power["leakage"]
            group = "slices" if unit in SLICES else "crossbar" if unit == "crossbar" else unit
        elif unit == "merge":
            stream = report[name]
            virus = stream["internal"] + stream["switching"] + stream["leakage"]
            group = "merge and stream"
        else:
            virus = window
            group = "rest"
        totals = groups.setdefault(group, [0, 0.0, 0.0])
        totals[0] += 1
        totals[1] += window
        totals[2] += virus
        rows.append((name, unit, window, virus))

    window_w = sum(row[2] for row in rows)
    virus_w = sum(row[3] for row in rows)
    if window_w <= 0 or virus_w <= 0:
        print("power-virus FAIL: no power in the tables")
        return 1
    ratio = window_w / virus_w

    with open(args.instances, "w") as stream:
        stream.write("# per-instance power of the update window and of the composed virus\n")
        stream.write("instance\tunit\twindow_w\tvirus_w\n")
        for name, unit, window, virus in rows:
            stream.write(f"{name}\t{unit}\t{window:.6e}\t{virus:.6e}\n")

    lines = [
        f"update window: {args.update} ({'; '.join(update_notes)})",
        f"report window: {args.report} ({'; '.join(report_notes)})",
        f"each macro counts {args.macro_mw:g} mW; slices and crossbar{''.join(', ' + unit for unit in also)} dynamic power x {args.rate_scale}",
        "",
        f"{'group':18s} {'cells':>6s} {'window mW':>10s} {'virus mW':>10s}",
    ]
    for group in ("slices", "crossbar") + also + ("merge and stream", "macros", "rest"):
        count, window, virus = groups.get(group, (0, 0.0, 0.0))
        lines.append(f"{group:18s} {count:6d} {window * 1e3:10.3f} {virus * 1e3:10.3f}")
    lines += [
        "",
        f"window_mw {window_w * 1e3:.3f}",
        f"virus_mw {virus_w * 1e3:.3f}",
        f"ratio {ratio:.4f}",
        f"ir_limit_window_pct {IR_LIMIT_PCT * ratio:.3f}",
    ]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"power-virus: window {window_w * 1e3:.2f} mW, virus {virus_w * 1e3:.2f} mW, r = {ratio:.3f}, "
          f"IR limit at the window {IR_LIMIT_PCT * ratio:.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
