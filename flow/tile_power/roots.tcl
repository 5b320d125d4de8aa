# A root's rail span: the row below and the row above share a rail with its own, and a
# root of either within the padding draws on the same rail segment.
proc root_row {inst} {
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    expr {([[$inst getBBox] yMin] - [lindex [$row getOrigin] 1]) / [[$row getSite] getHeight]}
}

proc root_clear {inst row x0 x1 others padding} {
    foreach other $others {
        if {$other eq $inst} continue
        if {abs([root_row $other] - $row) > 1} continue
        set box [$other getBBox]
        if {[$box xMin] - $padding < $x1 && $x0 < [$box xMax] + $padding} {
            return 0
        }
    }
    return 1
}

# pairs of roots in one row or in adjacent rows that stand closer than their padding
proc root_conflicts {roots padding_sites} {
    set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    set padding [expr {$padding_sites * $site_width}]
    set conflicts {}
    foreach root $roots {
        set box [$root getBBox]
        if {![root_clear $root [root_row $root] [$box xMin] [$box xMax] $roots $padding]} {
            lappend conflicts $root
        }
    }
    return $conflicts
}

# A root that shares a rail span with another moves to the nearest place, a few rows up or
# down and within a few pitches of padding sideways, where it shares none, and the
# legalizer places it. The clock root stays where it is.
proc separate_roots {roots padding_sites} {
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set rows [llength [$block getRows]]
    set core [$block getCoreArea]
    set padding [expr {$padding_sites * $site_width}]
    for {set round 0} {$round < 6} {incr round} {
        set conflicts [root_conflicts $roots $padding_sites]
        puts "roots: round $round, [llength $conflicts] roots share a rail span"
        if {![llength $conflicts]} {
            return
        }
        foreach root $conflicts {
            if {[$root getPlacementStatus] eq "LOCKED"} continue
            if {[root_clear $root [root_row $root] [[$root getBBox] xMin] [[$root getBBox] xMax] $roots $padding]} continue
            set box [$root getBBox]
            set width [expr {[$box xMax] - [$box xMin]}]
            set moved 0
            foreach rows_away {2 -2 3 -3 4 -4 5 -5 6 -6} {
                foreach pitches {0 1 -1 2 -2} {
                    set target [expr {[root_row $root] + $rows_away}]
                    set x0 [expr {[$box xMin] + $pitches * 2 * $padding}]
                    if {$target < 0 || $target >= $rows || $x0 < [$core xMin] || $x0 + $width > [$core xMax]} continue
                    if {![root_clear $root $target $x0 [expr {$x0 + $width}] $roots $padding]} continue
                    $root setLocation $x0 [expr {[$box yMin] + $rows_away * $row_height}]
                    puts "roots: [$root getName] moved $rows_away rows and [expr {$pitches * 2 * $padding_sites}] sites"
                    set moved 1
                    break
                }
                if {$moved} break
            }
            if {!$moved} {
                error "roots: no clear place near [$root getName]"
            }
        }
        detailed_placement
    }
    error "roots: [llength [root_conflicts $roots $padding_sites]] roots still share a rail span"
}
