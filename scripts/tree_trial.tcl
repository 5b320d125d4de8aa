source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/tile/corners.tcl

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# a placed tile, before its tree
set start [setting START build/1150/vsb_tile/placed.odb]
read_db $start
source flow/tile/settings.tcl
read_constraints [setting SDC constraints/vsb_tile.sdc] layout
set label [setting LABEL trial]
puts "tree_trial $label: $start"

# spare flops off the tree
# A spare flop's clock pin is taken off core_clk and joined again after the tree, on the
# ungated leaf nearest its island.
set spare_flops [get_cells -filter "ref_name =~ SDFH*" spare_*_sdfh_*]
set cut {}
if {[setting CUT_SPARES 0]} {
    foreach flop $spare_flops {
        set iterm [[[ord::get_db_block] findInst [get_full_name $flop]] findITerm CLK]
        lappend cut [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
    puts "tree_trial $label: [llength $cut] spare flops off the tree"
}

# clock tree
set_routing_layers -clock M4-M6
set options [setting CTS_OPTIONS]
build_clock_tree 25 -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {*}$options

# spares on the nearest ungated leaf
if {[llength $cut]} {
    source flow/tile_power/spare_clocks.tcl
    join_spare_clocks [lmap entry $cut { lindex $entry 0 }]
}

# tree figures
set clock_nets {}
foreach pin [get_pins -hierarchical */CLK] {
    set net [get_nets -of_objects $pin]
    if {$net ne ""} { lappend clock_nets [get_full_name $net] }
}
set buffers 0
set leaves 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK"} continue
    incr buffers
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DFF* [[[$iterm getInst] getMaster] getName]] || \
            [[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr leaves
            break
        }
    }
}
puts "tree_trial $label: clock buffers $buffers, leaves $leaves"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# power at the slow corner, default activity
report_power -corner SS

# leakage by threshold class at the slow corner
set leakage [dict create SL 0.0 L 0.0 R 0.0]
set counts [dict create SL 0 L 0 R 0]
set scene [lindex [sta::scenes] 0]
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![regexp {_(SL|L|R)$} $master -> vt]} continue
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} continue
    set power [sta::instance_power $inst $scene]
    dict incr counts $vt
    dict set leakage $vt [expr {[dict get $leakage $vt] + [lindex $power 2]}]
}
foreach vt {SL L R} {
    puts [format "tree_trial %s: leakage %-2s %6d cells %.4f mW" $label $vt [dict get $counts $vt] [expr {[dict get $leakage $vt] * 1e3}]]
}
