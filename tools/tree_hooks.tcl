# the tile tree of release 1.6, built from the sinks' places alone and for a slew aim
# The builder otherwise splits clusters by the registers' slack, and aims below the
# sign-off's slew limit by a margin that it sets itself.
proc build_designed_tree {max_skew max_slew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew -max_slew $max_slew -no_timing
}
