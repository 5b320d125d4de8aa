source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl

source flow/top/corners.tcl
open_stage eco
source flow/top/settings.tcl
set ::clock_tree_built 1
report_placed_design

# bank pin access
# The M5 strips that kept the router to M4 at the bank pin edges are removed.
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# fill
# Each threshold voltage has fillers of its own implant.
filler_placement [concat {*}[lmap vt $kit_vts { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose

# layout and netlist
# The database and the DEF are written before extraction, which drops the router's patches.
save_stage final
write_verilog $build/final.v
drt::check_drc -output_file $build/final_drc.rpt
set markers [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]

# parasitics and timing
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_layout_constraints
write_spef $build/final.spef
source flow/top/test_mode_tree.tcl
check_test_mode_slew layout
report_clock_latency
report_clock_skew
report_timing_summary

# stream
# The kit's cell layouts and the routed tile's replace the LEF views, with the platform's
# layer map. The banks have no layout in the kit and stay black boxes. The reader takes
# a relative LEF path from the DEF's folder, so the tile's LEF is given in full.
exec klayout -zz -r flow/common/stream.py \
    -rd top=vsb_top \
    -rd def_file=$build/final.def \
    -rd gds_file=$build/final.gds \
    -rd technology=$platform/KLayout/asap7.lyt \
    -rd lef_files=[join [list $platform/lef/asap7_tech_1x_201209.lef \
        {*}[lmap vt $kit_vts { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }] \
        {*}[lmap bank $bank_masters { file join $platform lef $bank.lef }] [file normalize $tile_build/vsb_tile.lef]]] \
    -rd cell_gds=[join [concat [lmap vt $kit_vts { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }] \
        $tile_build/final.gds]] \
    -rd black_boxes=$bank_masters \
    >@ stdout 2>@ stderr

# final checks
# They come after the outputs, so that a failed stage leaves its layout for inspection.
foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals
}
set antennas [check_antennas]
if {$antennas} {
    error "finish: $antennas nets break the antenna rules"
}
if {$markers} {
    error "finish: $markers routing markers, see $build/final_drc.rpt"
}
