source flow/tile/setup.tcl
source flow/common/reports.tcl

# release 1.4's global placement, spare islands and chains
read_db $::env(START)
source flow/tile/settings.tcl
read_constraints $::env(TILE_SDC) layout

# port buffers
# Each pin's cell takes release 1.4's master and place at its placement, and the cell and
# the pin's net are kept from the repairs; the tree stage gives them release 1.4's final
# masters and places.
buffer_ports
source flow/tile_power/port_cells.tcl
keep_port_cells $::env(PORT_PLACED)

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
report_timing_summary
save_stage placed
write_verilog $build/placed.v
