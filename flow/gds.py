#!/usr/bin/env python3
"""Streams the final DEF to GDS with the platform's layer map, and puts the cells' own layouts in."""
import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False

    # Cell layouts replace the LEF views of the cells of the same name
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    lefdef.macro_layouts = libraries
    lefdef.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cells without a layout of their own stay as empty cells, black boxes for the checks, where allowed
    masters = set()
    for path in args.lef[1:]:
        masters.update(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))
    drawn = {cell.name for library in libraries for cell in library.each_cell()}
    allow = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in layout.each_cell():
        if cell.name not in masters or cell.name in drawn:
            continue
        if allow and allow.fullmatch(cell.name):
            cell.clear()
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"cells without a layout: {', '.join(sorted(missing)[:10])}")

    layout.write(args.out)
    print(f"wrote {args.out}: top {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
