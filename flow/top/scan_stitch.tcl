source flow/top/setup.tcl

# The 1.15 GHz grade's spare islands enter between global placement and stitching.
open_stage [expr {$grade eq "1150" ? "spares" : "global_place"}]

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

# The scan ports are on the west edge. Each core chain takes a horizontal band of the spine,
# runs east through every other flop of it, visits its share of the flops above and below
# the spine at the east end, and comes back west through the rest, so both its ends are
# near the ports.
# A link between flops behind different clock gates meets hold only with a delay cell,
# because the derates of the two branches from the root differ by some 20 ps. The flops
# behind one gate are therefore kept together: bands and runs are cut by the gate's mean
# place first and the flop's own place second.
proc scan_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set level 0} {$level < 16} {incr level} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [regexp {^ICG} [[$driver getMaster] getName]]} break
        set input [$driver findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    expr {$driver eq "" ? [$net getName] : [$driver getName]}
}
proc by_gate {flops index} {
    set places [dict create]
    foreach inst $flops {
        dict lappend places [scan_gate $inst] [lindex [scan_center $inst] [expr {$index - 1}]]
    }
    set keyed {}
    foreach inst $flops {
        set gate [scan_gate $inst]
        set coordinates [dict get $places $gate]
        set mean [expr {round([tcl::mathop::+ {*}$coordinates] / double([llength $coordinates]))}]
        lappend keyed [list $inst $mean $gate [lindex [scan_center $inst] [expr {$index - 1}]]]
    }
    lmap item [lsort -integer -index 1 [lsort -index 2 [lsort -integer -index 3 $keyed]]] { lindex $item 0 }
}
proc snake {flops index} {
    set out {}
    set back {}
    foreach {first second} [by_gate $flops $index] {
        lappend out $first
        if {$second ne ""} {
            set back [linsert $back 0 $second]
        }
    }
    list $out $back
}
proc slices {flops count} {
    set placed [by_gate $flops 2]
    set total [llength $placed]
    set slices {}
    for {set slice 0} {$slice < $count} {incr slice} {
        lappend slices [lrange $placed [expr {$slice * $total / $count}] [expr {($slice + 1) * $total / $count - 1}]]
    }
    return $slices
}
lassign [spine_extent] spine_bottom spine_top
set inside {}
set outside {}
foreach inst $core {
    set y [expr {[lindex [scan_center $inst] 1] / 1000.0}]
    if {$y >= $spine_bottom && $y <= $spine_top} {
        lappend inside $inst
    } else {
        lappend outside $inst
    }
}
set chains {}
foreach band [slices $inside 11] group [slices $outside 11] {
    lassign [snake $band 1] east west
    lassign [snake $group 2] up down
    lappend chains [concat $east $up $down $west]
}
lassign [snake $fabric 2] up down
lappend chains [concat $up [lindex [snake $borrowed 2] 0] [lindex [snake $borrowed 2] 1] $down]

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
        foreach iterm [[[$inst findITerm D] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set box [[$iterm getInst] getBBox]
                $inst setLocation [$box xMin] [$box yMin]
                $inst setPlacementStatus PLACED
            }
        }
    }
}
save_stage scan_stitch
