source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl

source flow/tile/corners.tcl
open_stage cts
source flow/tile/settings.tcl
set ::clock_tree_built 1
read_constraints $::env(TILE_SDC) layout
set_routing_layers -clock M4-M6

# global route
global_route -congestion_report_file $build/route_congestion.rpt -verbose

# repair on global routes
# Hold keeps 6 ps in hand, because flat timing of the top reads hold inside a block a
# few picoseconds worse than the block alone.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 6
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
report_timing_summary

# Detailed routing starts only from global routes that miss setup by 2% of the period
# at most. A larger miss goes back to placement or the tree, where it is cheaper to mend.
set period [get_property [get_clocks core_clk] period]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < -0.02 * $period} {
    error [format "route: setup misses by %.1f ps on global routes" [expr {-$setup_slack}]]
}

# antennas
# The kit's technology LEF states no antenna rules and the kit has no diode cell, so
# nothing is repaired here. The check stops the stage if the rules ever appear.
set antennas [check_antennas]
if {$antennas} {
    error "route: $antennas nets break the antenna rules"
}

# detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $build/route_drc.rpt -verbose 1
save_stage route
