source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl

source flow/tile/corners.tcl
open_stage placed
source flow/tile/settings.tcl
read_constraints constraints/vsb_tile.sdc layout

# clock tree
# The tree is built of LVT buffers, which keep the insertion inside the tile's 230 ps
# share at the slow corner. The same tree in RVT came to about 260 ps.
set_routing_layers -clock M4-M6
build_clock_tree 25 -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# root buffers apart
# At 1.15 GHz the roots of the depth block's three gated trees stood side by side on one
# pair of rails, between two M5 straps, where the tile's static drop peaked. Each root of
# the grade keeps a quarter of the M5 strap pitch (1.35 um, 25 sites) free on either side,
# so that two roots in one row stand at least half a pitch apart and draw from different
# straps. The repair and the legalizer below keep the padding.
if {$grade eq "1150"} {
    set root_nets [get_nets -of_objects [get_ports core_clk]]
    foreach gate [get_cells -filter "ref_name =~ ICG*"] {
        lappend root_nets [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    }
    set roots [get_cells -of_objects [get_pins -of_objects $root_nets -filter "direction == input"]]
    set_placement_padding -instances $roots -left 25 -right 25
    puts "cts: [llength $roots] root buffers padded by 25 sites"
}

# port budgets
# The port delays count from the mean clock arrival, which the constraints take from the
# built tree once they are read again.
set ::clock_tree_built 1
read_constraints constraints/vsb_tile.sdc layout

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose

report_clock_latency
report_clock_skew
report_placed_design
report_timing_summary
save_stage cts
