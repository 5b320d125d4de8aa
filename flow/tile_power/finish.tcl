source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl

source flow/tile/corners.tcl
open_stage vt_swap
source flow/tile/settings.tcl
set ::clock_tree_built 1
read_constraints $::env(TILE_SDC) layout
report_placed_design

# fill
# Each threshold voltage has fillers of its own implant.
filler_placement [concat {*}[lmap vt $kit_vts { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose

# final checks
drt::check_drc -output_file $build/final_drc.rpt
set markers [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]
if {$markers} {
    error "finish: $markers routing markers, see $build/final_drc.rpt"
}
set antennas [check_antennas]
if {$antennas} {
    error "finish: $antennas nets break the antenna rules"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# layout and netlist
# The database and the DEF are written before extraction, which drops the router's patches.
save_stage final
write_verilog $build/final.v

# parasitics and timing
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
report_clock_latency
report_clock_skew
report_timing_summary

# stream
# The kit's cell layouts replace the LEF views, with the platform's layer map.
exec klayout -zz -r flow/common/stream.py \
    -rd top=vsb_tile \
    -rd def_file=$build/final.def \
    -rd gds_file=$build/final.gds \
    -rd technology=$platform/KLayout/asap7.lyt \
    -rd lef_files=[join [list $platform/lef/asap7_tech_1x_201209.lef \
        {*}[lmap vt $kit_vts { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]]] \
    -rd cell_gds=[join [lmap vt $kit_vts { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }]] \
    >@ stdout 2>@ stderr
