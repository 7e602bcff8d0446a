import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--block", action="append", default=[])
args = parser.parse_args()

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

# DEF WITH THE KIT'S LAYER MAP
# LEF paths count from the DEF's folder, so the list is given as absolute
# paths, or the vias and the shard's outline would go missing.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# CELL AND BLOCK LAYOUTS
# The cells that the DEF placed are emptied and left as ghosts, which a GDS
# read fills and which are otherwise kept as they are. The blocks come first,
# with their own cells, then the kit's cells. A cell left empty is a black
# box, which only an SRAM may be.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.lower().startswith("via"):
        cell.clear()
        cell.ghost_cell = True

blocks = set()
for gds in args.block:
    block = db.Layout()
    block.read(gds)
    blocks.add(block.top_cell().name)
if blocks - {cell.name for cell in layout.each_cell()}:
    sys.exit("blocks not placed in the DEF: " + ", ".join(sorted(blocks)))

reading = db.LoadLayoutOptions()
reading.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for gds in args.block + args.gds:
    layout.read(gds, reading)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

black_boxes = sorted(cell.name for cell in layout.each_cell()
                     if cell.cell_index() != top.cell_index() and cell.is_empty())
print("black boxes: " + (", ".join(black_boxes) if black_boxes else "none"))
unexpected = [name for name in black_boxes if not name.startswith("fakeram")]
if unexpected:
    sys.exit("cells without a layout: " + ", ".join(unexpected))

# PIN SHAPES
# The streamed pins lie on the pin datatype only. They are drawn on the metal
# too, in the top and in each block, so that the top's wires that end on a
# block's pin join its metal.
for cell in [top] + [layout.cell(name) for name in sorted(blocks)]:
    copied = 0
    for info in list(layout.layer_infos()):
        if info.datatype != PIN_DATATYPE:
            continue
        source = layout.layer(info)
        target = layout.layer(info.layer, DRAWN_DATATYPE)
        shapes = cell.shapes(source)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                cell.shapes(target).insert(shape)
                copied += 1
    print(f"{cell.name}: {copied} pin shapes drawn on metal")

layout.write(args.out)
print("wrote " + args.out)
