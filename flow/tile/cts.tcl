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
