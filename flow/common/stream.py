# klayout -zz -r flow/common/stream.py -rd top=NAME -rd def_file=DEF -rd gds_file=GDS
#     -rd technology=LYT -rd lef_files="TECH.lef ..." -rd cell_gds="CELLS.gds ..."
import sys

import pya

technology_file = pya.Technology()
technology_file.load(technology)
options = technology_file.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)

# cell layouts
# Every cell that the DEF places is emptied of its LEF shapes and takes the kit's
# layout of the same name. The vias that the DEF defines keep their shapes.
kit = pya.Layout()
for name in cell_gds.split():
    kit.read(name)
kit_cells = {cell.name for cell in kit.each_cell()}
for cell in layout.each_cell():
    if cell.name in kit_cells:
        cell.clear()
for name in cell_gds.split():
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

empty = [cell.name for cell in result.each_cell() if cell.is_empty()]
if empty:
    print("stream: cells without a layout: " + " ".join(sorted(empty)))
    sys.exit(1)

result.write(gds_file)
print(f"stream: wrote {gds_file}, {result.cells()} cells")
