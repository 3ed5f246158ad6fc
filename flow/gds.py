"""Routed layout to GDS"""

import argparse
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
parser.add_argument("--top", required=True)
parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# read the DEF with the LEFs named here
# The technology file's own LEF path counts from the DEF's folder, and a wrong one loses the vias
# with only a warning.
tech = kdb.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = kdb.Layout()
print(f"gds: reading {args.def_file}")
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# empty the cells' abstracts, keeping the vias that the DEF made, and fill them from the cell layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    print(f"gds: reading {path}")
    layout.read(path)

# copy the top and what it uses into a layout of its own
merged = kdb.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

# every used cell needs a layout, unless it may be empty
errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
        continue
    if allowed and allowed.match(cell.name):
        print(f"gds: {cell.name} has no layout and stays empty")
    else:
        print(f"gds: error: {cell.name} has no layout")
        errors += 1
for cell in merged.each_cell():
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: error: {cell.name} is placed nowhere")
        errors += 1

# Leave the write time out of the library header, so that two builds give one checksum.
save = kdb.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(args.out, save)
print(f"gds: wrote {args.out} with {merged.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
