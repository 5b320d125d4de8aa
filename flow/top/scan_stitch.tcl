source flow/top/setup.tcl
open_stage global_place

# domains
# Chain 11 is the fabric clock's, whose ports the constraints time on that clock. It takes
# every fabric flop and, where they are too few for an even share, the core flops nearest
# them, which it visits between its two fabric halves, so it starts and ends on fabric flops.
set fabric {}
set core {}
foreach inst [scan_flops] {
    if {[scan_clock_root $inst] eq "fabric_clk"} {
        lappend fabric $inst
    } else {
        lappend core $inst
    }
}
set share [expr {([llength $fabric] + [llength $core]) / 12}]
set borrowed {}
if {[llength $fabric] < $share} {
    set by_x [lsort -integer -decreasing -index 1 [lmap inst $core { list $inst [lindex [scan_center $inst] 0] }]]
    set count [expr {$share - [llength $fabric]}]
    set borrowed [lmap item [lrange $by_x 0 [expr {$count - 1}]] { lindex $item 0 }]
    set core [lmap item [lrange $by_x $count end] { lindex $item 0 }]
}

# The scan ports are on the west edge, so each chain runs east along the lower half of a
# horizontal band of the spine and comes back west along its upper half.
proc band_chains {flops count} {
    set placed [lsort -integer -index 2 [lmap inst $flops { concat [list $inst] [scan_center $inst] }]]
    set total [llength $placed]
    set chains {}
    for {set band 0} {$band < $count} {incr band} {
        set slice [lrange $placed [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
        set middle [expr {[llength $slice] / 2}]
        set east [lsort -integer -increasing -index 1 [lrange $slice 0 [expr {$middle - 1}]]]
        set west [lsort -integer -decreasing -index 1 [lrange $slice $middle end]]
        lappend chains [lmap item [concat $east $west] { lindex $item 0 }]
    }
    return $chains
}
set chains [band_chains $core 11]
set fabric_chain [lindex [band_chains $fabric 1] 0]
set half [expr {[llength $fabric_chain] / 2}]
lappend chains [concat [lrange $fabric_chain 0 [expr {$half - 1}]] [lindex [band_chains $borrowed 1] 0] \
    [lrange $fabric_chain $half end]]

# stitching
# A lockup latch goes in wherever a chain passes from one clock to the other.
set index 0
foreach chain $chains {
    set chain [scan_chain_end $chain *sync.sample*]
    set latches [connect_scan_chain $chain "scan_in\[$index\]" "scan_out\[$index\]" DLLx1_ASAP7_75t_R]
    puts "scan chain $index: [llength $chain] flops, $latches lockup latches"
    incr index
}

# New lockup latches start on the flop whose clock they share; legalization moves them aside.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" && [string match DLL* [[$inst getMaster] getName]]} {
        set driver [[[$inst findITerm D] getNet] getITerms]
        foreach iterm $driver {
            if {[$iterm isOutputSignal]} {
                set box [[$iterm getInst] getBBox]
                $inst setLocation [$box xMin] [$box yMin]
                $inst setPlacementStatus PLACED
            }
        }
    }
}
save_stage scan_stitch
