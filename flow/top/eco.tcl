source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl

source flow/top/corners.tcl
open_stage route
source flow/top/settings.tcl
set ::clock_tree_built 1
set_routing_layers -clock M4-M7

# extracted timing
# The constraints are read after extraction, so that the port budgets count from the
# mean clock arrival on the routed tree.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_layout_constraints
report_timing_summary

# repair
# Only cells on paths that miss on extracted wires are changed. The nets whose pins
# change lose their wires and are routed again by the incremental global route and the
# detailed router. repair_design is left out, as on global routes, because it buffers
# the nets over the blocks for no limit.
global_route -start_incremental
repair_setup_by_few_cells
# Here only the ends that miss hold are repaired: a margin of 5 ps put 3,400 buffers into
# the routed layout, more than the router can place its wires round.
repair_hold 0
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build/eco_drc.rpt -verbose 1 -droute_time_limit 600
save_stage eco

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_timing_summary
