# klayout -zz -r flow/common/stream.py -rd top=NAME -rd def_file=DEF -rd gds_file=GDS
#     -rd technology=LYT -rd lef_files="TECH.lef ..." -rd cell_gds="CELLS.gds ..."
#     [-rd black_boxes="MACRO ..."]
import sys

import pya

black_boxes = globals().get("black_boxes", "")

technology_file = pya.Technology()
technology_file.load(technology)
options = technology_file.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)

# Macros are read with their LEF views, since a mirrored instance is only placed right
# with its cell's size. The black boxes are emptied of those LEF shapes.
for name in black_boxes.split():
    layout.cell(name).clear()

# cell layouts
# Each GDS replaces the cells of its names. The routed tile's GDS holds the kit's cells
# once more, and reading it into the same cells would draw their shapes twice. The vias
# that the DEF defines keep their shapes.
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for name in cell_gds.split():
    layout.read(name, replace)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Macros without a layout of their own stay as empty cells, which the checks treat as
# black boxes. Any other empty cell is a missing layout.
empty = {cell.name for cell in result.each_cell() if cell.is_empty()}
missing = empty - set(black_boxes.split())
if missing:
    print("stream: cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

result.write(gds_file)
print(f"stream: wrote {gds_file}, {result.cells()} cells, black boxes {' '.join(sorted(empty)) or 'none'}")
