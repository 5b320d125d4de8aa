source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl

source flow/tile/corners.tcl
open_stage route
source flow/tile/settings.tcl
set ::clock_tree_built 1
read_constraints $::env(TILE_SDC) layout
set_routing_layers -clock M4-M6

# extracted timing
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_timing_summary

# repair
# Only cells on paths that miss on extracted wires, or keep less than the hold margin,
# are changed. The nets whose pins change lose their wires and are routed again by the
# incremental global route and the detailed router.
global_route -start_incremental
repair_design
repair_setup_by_few_cells
repair_timing -hold -hold_margin 6
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $build/eco_drc.rpt -verbose 1
save_stage eco

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_timing_summary
