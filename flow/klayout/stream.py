import argparse
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--blocks", nargs="*", default=[], help="GDS of hardened blocks, merged by their top cell")
parser.add_argument("--black-boxes", nargs="*", default=[], help="cells that have no layout and stay empty")
parser.add_argument("--out", required=True)
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# DEF WITH ITS LEF
# The LEF files are given by absolute path: a technology file's relative paths would count from the DEF's folder,
# and the vias would be lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: no cell {args.top} in {args.def_file}")

# CELLS FROM THEIR LIBRARIES
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in args.gds:
    layout.read(path)


def import_cell(source, target_layout, target):
    for layer in source.layout().layer_indexes():
        info = source.layout().get_info(layer)
        target.shapes(target_layout.layer(info)).insert(source.shapes(layer))
    for instance in source.each_inst():
        child = source.layout().cell(instance.cell_index)
        mine = target_layout.cell(child.name)
        if mine is None:
            mine = target_layout.create_cell(child.name)
            import_cell(child, target_layout, mine)
        array = instance.cell_inst.dup()
        array.cell_index = mine.cell_index()
        target.insert(array)


# HARDENED BLOCKS
# Each block's own GDS fills its cell. Cells that the block shares with this level, the kit's and the vias, are
# taken as they stand here.
for path in args.blocks:
    block_layout = db.Layout()
    block_layout.read(path)
    for block_top in block_layout.top_cells():
        cell = layout.cell(block_top.name)
        if cell is None:
            sys.exit(f"stream: {path} has top cell {block_top.name}, which this level does not place")
        cell.clear()
        import_cell(block_top, layout, cell)

# EMPTY CELLS
errors = 0
used = set(top.called_cells()) | {top.cell_index()}
for index in sorted(used):
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        if cell.name in args.black_boxes:
            print(f"stream: {cell.name} is a black box and stays empty")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
if errors:
    sys.exit(f"stream: {errors} cells have no layout")

# TOP CELL ONLY
out = db.Layout()
out.dbu = layout.dbu
out_top = out.create_cell(args.top)
out_top.copy_tree(top)
out.write(args.out)
print(f"stream: wrote {args.out} with {len(list(out.each_cell()))} cells, dbu {out.dbu}")
