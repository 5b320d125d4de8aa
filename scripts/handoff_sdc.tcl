source flow/common/kit.tcl
source flow/common/stage.tcl

# The routed level is timed at the slow and fast corners, on its extracted wires and
# its built tree, so that each port budget names its reference register as in sign-off.
set level $::env(LEVEL)
source flow/[string map {vsb_ {}} $level]/corners.tcl
open_stage final
read_spef $build/final.spef
set ::clock_tree_built 1
read_constraints [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$level.sdc"}] $::env(MODE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUTPUT)
