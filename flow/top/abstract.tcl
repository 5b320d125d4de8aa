source flow/common/kit.tcl
source flow/common/stage.tcl

# one corner a session, so that no view takes another corner's clock-to-output
set corner $::env(CORNER)
set bank_masters {fakeregfile_64x64 fakeregfile_128x64}
read_kit_liberty $corner [concat [lmap bank $bank_masters { file join $platform lib NLDM $bank.lib }] $tile_build/vsb_tile_$corner.lib]
open_stage final
set_kit_rc
source constraints/vsb_top_views.sdc

# The routed top is timed on its extracted wires and its built clock tree.
read_spef $build/final.spef
set_propagated_clock [all_clocks]

write_timing_model -library_name vsb_top_$corner $build/vsb_top_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/vsb_top.lef
}
