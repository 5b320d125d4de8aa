source flow/common/kit.tcl
source flow/common/stage.tcl

# one corner a session, so that no view takes another corner's clock-to-output
set corner $::env(CORNER)
read_kit_liberty $corner
open_stage $::env(STAGE)
set_kit_rc
set ::timing_views 1
read_sdc constraints/vsb_tile_views.sdc

# A routed stage is timed on its extracted wires and its built clock tree. Port
# delays do not enter the model, so the constraints need not follow the tree.
set spef $build/$::env(STAGE).spef
if {[file exists $spef]} {
    read_spef $spef
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name vsb_tile_$corner $build/vsb_tile_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/vsb_tile.lef
}
