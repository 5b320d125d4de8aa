source flow/tile/setup.tcl
open_stage scan_stitch
source flow/tile/settings.tcl
read_constraints constraints/vsb_tile.sdc layout

# port buffers
# Each switching port gets a buffer of its own, so the top sees one small pin load and
# the tile's timing views hold whatever the top's wiring does.
buffer_ports

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
save_stage placed
write_verilog $build/placed.v
