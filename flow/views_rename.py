#!/usr/bin/env python3
"""Copies a hand-off view with its top cell renamed: views_rename.py OLD NEW SOURCE TARGET."""

import re
import sys

# patterns of the top cell's name, by view; each must match at least once
PATTERNS = {
    ".lef": [r"^(MACRO )OLD$", r"^(END )OLD$"],
    ".v": [r"^(module )OLD( \()"],
    ".lib": [r"^(library ?\(\s*\"?)OLD(_)", r"^(\s*cell ?\(\s*\"?)OLD(\"?\s*\))"],
    ".spef": [r"^(\*DESIGN \")OLD(\")"],
    ".def": [r"^(DESIGN )OLD( ;)"],
}


def rename_text(old, new, source, target, patterns):
    text = open(source).read()
    for pattern in patterns:
        regex = re.compile(pattern.replace("OLD", re.escape(old)), re.MULTILINE)
        text, count = regex.subn(lambda match: match.group(1) + new + (match.group(2) if regex.groups > 1 else ""), text)
        if count == 0:
            sys.exit(f"views-rename: no '{pattern.replace('OLD', old)}' in {source}")
        print(f"views-rename: {target}: {count} x {pattern.replace('OLD', old)}")
    open(target, "w").write(text)


def rename_gds(old, new, source, target):
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(old)
    if cell is None or layout.cell(new) is not None:
        sys.exit(f"views-rename: {source} has no cell {old}, or has {new} already")
    tops = [top.name for top in layout.top_cells()]
    if tops != [old]:
        sys.exit(f"views-rename: top cells of {source} are {tops}, not {old} alone")
    cell.name = new
    layout.write(target)
    print(f"views-rename: {target}: top cell {old} -> {new}")


def main(old, new, source, target):
    if source.endswith(".gds"):
        rename_gds(old, new, source, target)
        return
    for suffix, patterns in PATTERNS.items():
        if source.endswith(suffix):
            rename_text(old, new, source, target, patterns)
            return
    if source.endswith(".sdc"):
        open(target, "w").write(open(source).read())
        print(f"views-rename: {target}: copied, no cell name")
        return
    sys.exit(f"views-rename: no rule for {source}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
