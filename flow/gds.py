"""Stream a routed DEF to GDS, with the layouts of its cells and macros merged in."""

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--abstract", nargs="*", default=[],
                    help="macros that have no layout and stay empty cells")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LEF files by full path, because the reader counts relative paths from the
# DEF's folder and a miss only warns, leaving the GDS without vias
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)

# Cells drawn from LEF are emptied and then filled from the GDS files. Vias
# that the DEF defines stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in args.gds:
    source = db.Layout()
    source.read(gds)
    prefix = source.top_cells()[0].name
    for cell in source.each_cell():
        existing = layout.cell(cell.name)
        if existing is None or existing.is_empty():
            continue
        # A macro's vias can share a name with the design's own; a standard
        # cell that is already in place is the same kit cell.
        if cell.name.startswith("VIA"):
            cell.name = f"{prefix}_{cell.name}"
        else:
            cell.clear()
    merged = args.out + ".merge.gds"
    source.write(merged)
    layout.read(merged)
    os.remove(merged)

# Only the design's own tree goes out
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name not in args.abstract:
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

# No time stamps, so that the same layout always gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
result.write(args.out, save)
print(f"{args.out}: {result.cells()} cells")
