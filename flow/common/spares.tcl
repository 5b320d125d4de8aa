# island contents, lower row then upper row
# The flops and the low tie take the lower row, the gates and the high tie the upper one,
# so that each row is about 3 um long.
set spare_rows {
    {sdfh_0 SDFHx1 sdfh_1 SDFHx1 tielo TIELOx1}
    {nand2_0 NAND2xp5 nand2_1 NAND2xp5 nor2_0 NOR2xp33 nor2_1 NOR2xp33 aoi22_0 AOI22xp5
     oai22_0 OAI22xp5 xor2_0 XOR2xp5 xnor2_0 XNOR2xp5 inv_0 INVx2 inv_1 INVx2 tiehi TIEHIx1}
}
set spare_vt R

# inputs of these gates are tied high, all others low
set spare_tied_high {NAND2xp5 AOI22xp5 XNOR2xp5}

proc spare_master {cell} {
    global spare_vt
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} {
        error "spares: no master for $cell"
    }
    return $master
}

proc spare_row_width {row} {
    set width 0
    foreach {suffix cell} $row {
        incr width [[spare_master $cell] getWidth]
    }
    return $width
}

# boxes that no island may overlap: fixed cells, blocks and blockages
proc spare_obstacles {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc spare_overlaps {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}

# the fence whose box holds the point, as {region box}, or empty
proc spare_fence_at {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return [list $region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
        }
    }
    return {}
}

proc spare_fence_boxes {} {
    set boxes {}
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Finds the free spot for an island nearest to the point: two adjacent rows, on the sites'
# grid, clear of fixed cells and blockages, and inside the point's fence or clear of all
# fences. Returns the lower row, the upper row and the island's west edge.
proc spare_spot {x y width_low width_high obstacles} {
    set block [ord::get_db_block]
    set reach 22000
    set fence [spare_fence_at $x $y]
    set fence_boxes [spare_fence_boxes]
    set near {}
    foreach box $obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$bx1 > $x - 2 * $reach && $bx0 < $x + 2 * $reach && $by1 > $y - 2 * $reach && $by0 < $y + 2 * $reach} {
            lappend near $box
        }
    }
    set segments [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {abs([$box yMin] - $y) > $reach} continue
        dict lappend segments [$box yMin] [list $row [$box xMin] [$box xMax] [$box yMax]]
    }
    set width [expr {max($width_low, $width_high)}]
    set best ""
    set best_distance ""
    dict for {y0 lows} $segments {
        foreach low $lows {
            lassign $low row x0 x1 y1
            if {![dict exists $segments $y1]} continue
            set top [expr {2 * $y1 - $y0}]
            set site [[$row getSite] getWidth]
            set centre [expr {$x0 + round(double($x - $width / 2 - $x0) / $site) * $site}]
            for {set step 0} {$step * $site < $reach} {incr step} {
                if {$best ne "" && abs($step * $site) - $width > $best_distance} break
                foreach sign {1 -1} {
                    set left [expr {$centre + $sign * $step * $site}]
                    set right [expr {$left + $width}]
                    if {$left < $x0 || $right > $x1} continue
                    set distance [expr {hypot($left + $width / 2.0 - $x, $y1 - $y)}]
                    if {$best ne "" && $distance >= $best_distance} continue
                    set high ""
                    foreach other [dict get $segments $y1] {
                        if {[lindex $other 1] <= $left && [lindex $other 2] >= $right} {
                            set high [lindex $other 0]
                        }
                    }
                    if {$high eq ""} continue
                    if {$fence ne ""} {
                        lassign [lindex $fence 1] fx0 fy0 fx1 fy1
                        if {$left < $fx0 || $right > $fx1 || $y0 < $fy0 || $top > $fy1} continue
                    } elseif {[spare_overlaps $fence_boxes $left $y0 $right $top]} {
                        continue
                    }
                    if {[spare_overlaps $near $left $y0 [expr {$left + $width_low}] $y1]} continue
                    if {[spare_overlaps $near $left $y1 [expr {$left + $width_high}] $top]} continue
                    set best [list $row $high $left]
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        error "spares: no room for an island near $x $y (database units)"
    }
    return $best
}

# the net on the scan enable of most flops
proc spare_scan_enable {} {
    set counts [dict create]
    foreach inst [scan_flops] {
        set net [[$inst findITerm SE] getNet]
        if {$net ne "NULL"} {
            dict incr counts [$net getName]
        }
    }
    set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    return [[ord::get_db_block] findNet $name]
}

# Places one island at the free spot nearest the point, ties its inputs and hooks its
# flops to the clock and scan enable. Every cell is FIRM at once: a later legalization or
# the tree stage's placement would otherwise move it. Gates, ties and tie nets are
# dont_touch; the flops stay free, because the tree builder refuses a dont_touch sink.
proc spare_island {name x y clock enable obstacles} {
    global spare_rows spare_tied_high
    set block [ord::get_db_block]
    lassign $spare_rows lower upper
    lassign [spare_spot $x $y [spare_row_width $lower] [spare_row_width $upper] $obstacles] row_low row_high left
    set fence [spare_fence_at $x $y]

    set low [odb::dbNet_create $block ${name}_lo]
    set high [odb::dbNet_create $block ${name}_hi]
    set cells {}
    foreach row [list $row_low $row_high] content [list $lower $upper] {
        set place $left
        set row_y [[$row getBBox] yMin]
        foreach {suffix cell} $content {
            set master [spare_master $cell]
            set inst [odb::dbInst_create $block $master ${name}_$suffix]
            $inst setOrient [$row getOrient]
            $inst setLocation $place $row_y
            $inst setPlacementStatus FIRM
            incr place [$master getWidth]
            lappend cells $inst
        }
    }

    foreach inst $cells {
        set cell [regsub {_ASAP7.*} [[$inst getMaster] getName] {}]
        switch -glob $cell {
            TIELO* {
                [$inst findITerm L] connect $low
                $inst setDoNotTouch 1
            }
            TIEHI* {
                [$inst findITerm H] connect $high
                $inst setDoNotTouch 1
            }
            SDFH* {
                [$inst findITerm D] connect $low
                [$inst findITerm SE] connect $enable
                [$inst findITerm CLK] connect $clock
            }
            default {
                set tie [expr {$cell in $spare_tied_high ? $high : $low}]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie
                    }
                }
                $inst setDoNotTouch 1
            }
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1

    set group -
    if {$fence ne ""} {
        set region [lindex $fence 0]
        set group [$region getName]
        foreach inst $cells {
            [lindex [$region getGroups] 0] addInst $inst
        }
    }

    set xs [lmap inst $cells { lindex [scan_center $inst] 0 }]
    set ys [lmap inst $cells { lindex [scan_center $inst] 1 }]
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    puts [format "spares: %s at %.3f %.3f for %.3f %.3f, %.2f um off, %s, fence %s" $name \
        [expr {$centre_x / $micron}] [expr {$centre_y / $micron}] [expr {double($x) / $micron}] [expr {double($y) / $micron}] \
        [expr {hypot($centre_x - $x, $centre_y - $y) / $micron}] [$clock getName] $group]
    lappend obstacles {*}[lmap inst $cells { set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    return [list $obstacles [format "%s %.3f %.3f %s %s" $name [expr {double($x) / $micron}] [expr {double($y) / $micron}] [$clock getName] $group]]
}

# The cells are cut into four groups of equal count, by x, by y, or at their median x
# and median y. Each group's point is its cell nearest to the group's mean place, since
# the mean itself can fall on a bank.
proc spare_points {cells split} {
    set placed [lmap inst $cells { scan_center $inst }]
    set count [llength $placed]
    if {$count < 4} {
        error "spares: [llength $cells] cells to share among four islands"
    }
    switch $split {
        x - y {
            set index [expr {$split eq "x" ? 0 : 1}]
            set sorted [lsort -integer -index $index $placed]
            set groups {}
            for {set group 0} {$group < 4} {incr group} {
                lappend groups [lrange $sorted [expr {$group * $count / 4}] [expr {($group + 1) * $count / 4 - 1}]]
            }
        }
        xy {
            set middle_x [lindex [lsort -integer [lmap place $placed { lindex $place 0 }]] [expr {$count / 2}]]
            set middle_y [lindex [lsort -integer [lmap place $placed { lindex $place 1 }]] [expr {$count / 2}]]
            set groups {{} {} {} {}}
            foreach place $placed {
                lassign $place px py
                set group [expr {($px >= $middle_x) * 2 + ($py >= $middle_y)}]
                lset groups $group [concat [lindex $groups $group] [list $place]]
            }
        }
    }
    set points {}
    foreach group $groups {
        if {![llength $group]} {
            error "spares: an empty group of cells"
        }
        set xs [lmap place $group { lindex $place 0 }]
        set ys [lmap place $group { lindex $place 1 }]
        set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set nearest [lindex [lsort -real -index 2 [lmap place $group {
            list {*}$place [expr {hypot([lindex $place 0] - $mean_x, [lindex $place 1] - $mean_y)}]
        }]] 0]
        lappend points [lrange $nearest 0 1]
    }
    return $points
}

proc write_spare_plan {lines generator} {
    global build
    set file [open $build/spares.txt w]
    puts $file "# generated by $generator: island, planned point x and y in um, clock, fence group or -"
    foreach line $lines {
        puts $file $line
    }
    close $file
}
