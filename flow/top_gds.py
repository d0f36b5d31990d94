"""Stream the finished top: the routed DEF, with the kit's cell layouts and the slices' own GDS in place of their LEF views."""

import argparse
import os
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells', macros' and blocks' LEFs")
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the kit's cells")
parser.add_argument("--blocks", nargs="*", default=[], help="GDS files of the hardened blocks, each with its block as top cell")
parser.add_argument("--allow-empty", default="", help="cells that may have no layout, as a regular expression")
parser.add_argument("--top", required=True)
parser.add_argument("def_file")
parser.add_argument("gds_file")
args = parser.parse_args()

# The reader takes a relative LEF path from the DEF's folder, and a macro
# whose LEF it does not find keeps no size, so that every turned instance of
# it lands off its place. The LEFs are given with their full paths.
lef_files = [os.path.abspath(path) for path in args.lef]
missing = [path for path in lef_files if not os.path.isfile(path)]
if missing:
    sys.exit(f"no such LEF: {', '.join(missing)}")
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)

# Cells drop their LEF views and wait, as ghost cells, for a layout. Vias
# that the DEF reader made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

# The kit's cells come first, then the blocks. A cell that already has its
# layout keeps it, so the kit's cells inside a block's GDS, which are the
# same, are not drawn twice.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.cells + args.blocks:
    layout.read(path, merge)

# Port shapes come on the pin datatype alone. They are copied to drawn
# metal, so that the wire of the top that ends on a port meets metal.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == PIN_DATATYPE:
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        top.shapes(drawn).insert(top.shapes(index))

# Only the top's tree goes out, and every cell in it needs a layout
stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(args.top).copy_tree(top)
allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
for cell in stream.each_cell():
    cell.ghost_cell = False
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"empty cell {cell.name}: no layout, allowed")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
for path in args.blocks:
    block = db.Layout()
    block.read(path)
    name = block.top_cell().name
    merged = stream.cell(name)
    if merged is None or merged.bbox() != block.top_cell().bbox():
        print(f"error: block {name} from {path} is not merged whole")
        errors += 1
    else:
        print(f"block {name} merged from {path}")
stream.write(args.gds_file)
print(f"wrote {args.gds_file}: {sum(1 for _ in stream.each_cell())} cells")
sys.exit(1 if errors else 0)
