# options of the layout tool beyond OpenROAD's, kept here so that the stages in flow/
# use OpenROAD's commands alone

# clock tree with a bound on skew
proc build_clock_tree {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Repair keeps a buffer on every switching port.
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# Setup repair by steps that change a few cells, each one timed, without the finish.
# The finish aims every end at the margin kept for the wires to come. On the global
# routes of r15, with every end met and 17 under that margin, it put in 10,044 buffers
# and sized 14,025 cells, and detailed routing did not converge.
proc repair_setup_by_few_cells {} {
    repair_timing -setup -few_cells -skip_last_gasp
}

# Hold repair pads only the ends under the margin. Left to itself it also pads ends that
# meet it, which on global routes put 1,636 cells on 39 failing ends.
proc repair_hold_ends {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Routing layers of single nets, which both routers keep to. An ECO holds the nets that it
# changes to the layers that it may change.
proc hold_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
