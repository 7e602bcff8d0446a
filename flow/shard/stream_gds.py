import argparse
import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
args = parser.parse_args()

# DEF WITH THE KIT'S LAYER MAP
# The technology file names its LEFs relative to the DEF's folder, so the
# list is replaced by absolute paths, or the vias would go missing.
technology = db.Technology()
technology.load(args.lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Every placed cell takes its drawing from the kit's GDS. The SRAMs have none
# and stay black boxes, cleared of their LEF shapes. Cells that the DEF reader
# made for vias are left as they are.
library = db.Layout()
for gds in args.gds:
    library.read(gds)
drawn = {cell.name: cell for cell in library.each_cell()}

black_boxes = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in drawn:
        cell.clear()
        cell.copy_tree(drawn[cell.name])
    elif cell.name.startswith("fakeram"):
        cell.clear()
        black_boxes.append(cell.name)

print("black boxes: " + (", ".join(sorted(black_boxes)) if black_boxes else "none"))

layout.write(args.out)
print("wrote " + args.out)
