source flow/tile/setup.tcl
source flow/common/reports.tcl

# release 1.4's global placement, spare islands and chains
read_db $::env(START)
source flow/tile/settings.tcl
read_constraints $::env(TILE_SDC) layout

# port buffers
buffer_ports
source flow/tile_power/port_cells.tcl
keep_port_cells $::env(PORT_SOURCE)

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
report_timing_summary
save_stage placed
write_verilog $build/placed.v
