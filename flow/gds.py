import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("definition", help="routed and filled DEF")
parser.add_argument("--design", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
parser.add_argument("--allow-empty", default="", help="cells that may stay without layout")
args = parser.parse_args()

# TECHNOLOGY
# The platform's technology file names its LEF relative to the flow's own
# folders. Pass every LEF by its full path instead, since a missing LEF costs
# the DEF its vias with only a warning.
technology = db.Technology()
technology.load(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

# DEF
layout = db.Layout()
layout.read(args.definition, options)
top = layout.cell(args.design)
if top is None:
    sys.exit(f"{args.definition} holds no cell {args.design}")

# CELL LAYOUTS
# The DEF reader fills each cell with its LEF outline and pins. Empty them,
# so that the layouts read next take their place; via cells stay as the DEF
# made them. A later layout replaces a cell of the same name rather than
# adding to it, so that a block's copy of a kit cell is not drawn twice.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in args.gds:
    layout.read(path, cell_options)

# STREAM
# Only the design's own tree is kept, with every cell as an instance.
stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(args.design).copy_tree(top)

errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in stream.each_cell():
    if cell.name == args.design:
        continue
    if cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"no layout for {cell.name}, allowed")
        else:
            print(f"error: no layout for {cell.name}")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"error: {cell.name} is not placed in {args.design}")
        errors += 1
if errors:
    sys.exit(f"{errors} errors, {args.output} not written")

stream.write(args.output)
print(f"{args.output}: {sum(1 for _ in stream.each_cell())} cells")
