lassign $argv top out queue_depth
if {$top ni {vsb_tile vsb_top} || $out eq ""} {
    error "usage: gatesyn tools/synth.tcl vsb_tile|vsb_top OUTPUT_DIR ?QUEUE_DEPTH?"
}
file mkdir $out
set platform /opt/orfs/flow/platforms/asap7
set grade [expr {[info exists ::env(VSB_GRADE)] && $::env(VSB_GRADE) ne "" ? $::env(VSB_GRADE) : 1050}]
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set tile_build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/vsb_tile"}]

# slow corner, low and regular Vt
# At 1.05 GHz SLVT is left out. The specification caps it at 28% of cells, and the tile
# meets its period at placement without it.
set vts {L R}
if {$grade eq "1150"} {
    set vts {L R SL}
}
foreach vt $vts {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_*.lib*]
    }
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# cells
# The kit's fractional-drive cells crowd the pin tracks. Flops keep to DFFHQN, whose
# SDFH twin takes the scan swap, because DFFHQx4 has none. Latches and clock gates
# come only from the wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# banks and tile
if {$top eq "vsb_top"} {
    read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    read_lef $platform/lef/fakeregfile_64x64.lef
    read_lef $platform/lef/fakeregfile_128x64.lef
    if {[file exists $tile_build/vsb_tile_SS.lib]} {
        read_liberty $tile_build/vsb_tile_SS.lib
        read_lef $tile_build/vsb_tile.lef
    }
    read_rtl -blackbox vsb_tile
}

# design
if {$queue_depth ne ""} {
    read_rtl -define VSB_QUEUE_DEPTH=$queue_depth
}
read_rtl -top $top [glob $rtl_dir/*.sv]

# registers as written
# The sign-off rtl check pairs every register of the source with a flop, so none is
# joined or dropped for being constant or equal to another.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set ::env(VSB_MODE) layout
read_sdc -read_dir /opt/signoff constraints/$top.sdc

# clock gates
# The wrappers' gates stay even where their enable is constant.
set_dont_touch [get_cells *u_icg]

# reset bypass
# The synchronisers' bypass select stays as the RTL builds it from kit cells.
set_dont_touch [get_cells {*u_bypass *u_functional}]

synthesize -stages $out/synth_stages
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
