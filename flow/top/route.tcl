set corners {SS FF}
source flow/top/setup.tcl
source flow/common/reports.tcl
open_stage cts
source flow/top/settings.tcl
set ::clock_tree_built 1
read_checked_constraints layout
set_routing_layers -clock M4-M7

# global route
# Overflow stops the stage: detailed routing starts only from a clean global route.
global_route -congestion_report_file $build/route_congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
report_timing_summary

# antennas
# The kit's technology LEF states no antenna rules and the kit has no diode cell, so
# nothing is repaired here. The check stops the stage if the rules ever appear.
set antennas [check_antennas]
if {$antennas} {
    error "route: $antennas nets break the antenna rules"
}

# detailed route
# Signals stay on M2 to M7. M8 and M9 carry the supplies alone.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build/route_drc.rpt -verbose 1
save_stage route
