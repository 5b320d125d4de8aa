source flow/top/setup.tcl
open_stage scan_stitch
source flow/top/settings.tcl
read_constraints constraints/vsb_top.sdc layout

# port buffers
# Every switching port gets a buffer of its own.
buffer_ports

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
save_stage placed
