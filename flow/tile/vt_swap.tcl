source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl

source flow/tile/corners.tcl
open_stage eco
source flow/tile/settings.tcl
set ::clock_tree_built 1

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# stop rule
# Every end keeps its slack or the floor, whichever is less, for setup and hold at both
# corners and in every mode. Setup has a floor of 10 ps. The floor of hold is 10 ps or the
# corner's worst hold slack, whichever is more, so that neither corner's worst hold gets
# worse. A swap can cost hold on other paths, because the inputs of LVT and RVT cells load
# their nets less than those of SLVT cells, so the drivers of those nets get faster.
set setup_floor 10.0
set checks {{max SS} {max FF} {min SS} {min FF}}

proc end_slacks {delay corner {limit ""}} {
    set options [list -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1]
    if {$limit ne ""} {
        lappend options -slack_max $limit
    }
    set slacks [dict create]
    foreach end [find_timing_paths {*}$options] {
        set pin [get_full_name [$end pin]]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
            dict set slacks $pin $slack
        }
    }
    return $slacks
}

proc take_floors {mode setup_floor} {
    global checks
    set floors [dict create]
    foreach check $checks {
        lassign $check delay corner
        set before [end_slacks $delay $corner]
        if {![dict size $before]} {
            error "vt_swap: $mode mode times no end for $delay delay at $corner"
        }
        set limit $setup_floor
        if {$delay eq "min"} {
            set limit [expr {max($setup_floor, [tcl::mathfunc::min {*}[dict values $before]])}]
        }
        dict set floors $check [list $limit $before]
    }
    return $floors
}

proc breaks {floors} {
    set found {}
    dict for {check floor} $floors {
        lassign $check delay corner
        lassign $floor limit before
        dict for {pin slack} [end_slacks $delay $corner $limit] {
            set least $limit
            if {[dict exists $before $pin]} {
                set least [expr {min($limit, [dict get $before $pin])}]
            }
            if {$slack < $least} {
                lappend found [format "%s %s %s %.2f ps, floor %.2f ps" $delay $corner $pin $slack $least]
            }
        }
    }
    return $found
}

# floors of every mode
# The port budgets count from the register nearest the mean clock arrival, which the
# constraints find on the wires that are there when they are read, so they are read after
# extraction. Layout mode goes last and sets no case analysis, so the test controls that
# the other modes hold are freed before it.
set sdc [expr {[info exists ::env(TILE_SDC)] && $::env(TILE_SDC) ne "" ? $::env(TILE_SDC) : "constraints/vsb_tile.sdc"}]
# Swaps are judged in layout mode against a setup floor 1 ps higher, because the clock
# gates' arcs with scan_en held low give func up to about half a picosecond less setup
# slack at some ends than layout has.
set floors [dict create]
foreach mode {shift func layout} {
    if {$mode eq "layout"} {
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    read_constraints $sdc $mode
    dict set floors $mode [take_floors $mode [expr {$mode eq "layout" ? $setup_floor + 1.0 : $setup_floor}]]
}
set layout_floors [dict get $floors layout]
report_timing_summary

# threshold voltage classes
proc vt_of {master} {
    if {[regexp {^\w+_ASAP7_75t_(SL|L|R)$} $master -> vt] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        return $vt
    }
    return ""
}

proc vt_master {inst vt} {
    regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] _ASAP7_75t_$vt name
    return [[ord::get_db] findMaster $name]
}

proc census {} {
    set corner [sta::find_corner SS]
    set counts [dict create SL 0 L 0 R 0]
    set watts [dict create SL 0.0 L 0.0 R 0.0]
    foreach inst [[ord::get_db_block] getInsts] {
        set vt [vt_of [[$inst getMaster] getName]]
        if {$vt ne ""} {
            dict incr counts $vt
            set power [sta::instance_power [get_cells [$inst getName]] $corner]
            dict set watts $vt [expr {[dict get $watts $vt] + [lindex $power 2]}]
        }
    }
    return [list $counts $watts]
}

proc report_census {label census} {
    lassign $census counts watts
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    puts [format "vt_swap: %s: %d cells, SLVT %d (%.1f%%), LVT %d, RVT %d" $label $cells \
        [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] [dict get $counts L] [dict get $counts R]]
    puts [format "vt_swap: %s: leakage at SS %.2f uW, of it SLVT %.2f, LVT %.2f, RVT %.2f" $label \
        [expr {1e6 * [tcl::mathop::+ {*}[dict values $watts]]}] \
        [expr {1e6 * [dict get $watts SL]}] [expr {1e6 * [dict get $watts L]}] [expr {1e6 * [dict get $watts R]}]]
}

set census_before [census]
report_census before $census_before
report_power -corner SS

# clock cells
# Flops count as clock cells too: the clock pin of a swapped flop would load its leaf net
# anew and move the other registers on it.
proc clock_cell {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

# candidates
set candidates {}
set clock_cells 0
set unmatched 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[vt_of $master] ne "SL" || [regexp {^TIE} $master] || [$inst isDoNotTouch]} {
        continue
    }
    if {[clock_cell $inst]} {
        incr clock_cells
        continue
    }
    if {[vt_master $inst L] eq "NULL" || [vt_master $inst R] eq "NULL"} {
        incr unmatched
        continue
    }
    set slack [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects [get_cells [$inst getName]]] {
        get_property $pin slack_max
    }]]
    set watts [lindex [sta::instance_power [get_cells [$inst getName]] [sta::find_corner SS]] 2]
    lappend candidates [list $inst $slack $watts]
}
puts "vt_swap: [llength $candidates] SLVT cells to try, $clock_cells clock cells and $unmatched cells without LVT and RVT masters kept"

# swaps
# Every cell is tried at LVT first, and the cells that take it are then tried at RVT. LVT
# leaks about a sixth of SLVT at the slow corner and RVT about a seventh of LVT, so most
# of the saving comes from leaving SLVT, and a first round at RVT would spend the slack
# that other cells on the same paths need for LVT. The cells that leak most go first,
# because the cells on a path share its slack and a large cell saves several times
# what a small one does. A batch that breaks the stop rule is put back and tried again by
# halves, down to single cells.
proc swap {insts vt} {
    foreach inst $insts {
        $inst swapMaster [vt_master $inst $vt]
    }
}

proc try_swaps {insts vt back floors} {
    swap $insts $vt
    if {![llength [breaks $floors]]} {
        return $insts
    }
    swap $insts $back
    if {[llength $insts] == 1} {
        return {}
    }
    set half [expr {[llength $insts] / 2}]
    concat [try_swaps [lrange $insts 0 $half-1] $vt $back $floors] \
        [try_swaps [lrange $insts $half end] $vt $back $floors]
}

set pending {}
set slack_before [dict create]
foreach candidate [lsort -real -decreasing -index 2 $candidates] {
    lassign $candidate inst slack
    lappend pending $inst
    dict set slack_before $inst $slack
}

set batch 64
set start [clock seconds]
set swapped [dict create]
foreach {vt back} {L SL R L} {
    set kept {}
    for {set first 0} {$first < [llength $pending]} {incr first $batch} {
        lappend kept {*}[try_swaps [lrange $pending $first [expr {$first + $batch - 1}]] $vt $back $layout_floors]
    }
    foreach inst $kept {
        dict set swapped $inst $vt
    }
    puts "vt_swap: [llength $kept] of [llength $pending] cells to [dict get {L LVT R RVT} $vt], [expr {[clock seconds] - $start}] s"
    set pending $kept
}

# checks
set failures {}
foreach inst [dict keys $swapped] {
    if {[clock_cell $inst]} {
        lappend failures "clock cell [$inst getName] swapped"
    }
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_timing_summary
set census_after [census]
report_census before $census_before
report_census after $census_after
report_power -corner SS

proc report_mode {mode floors} {
    foreach corner {SS FF} {
        set worst {}
        foreach delay {max min} {
            lassign [dict get $floors [list $delay $corner]] limit before
            lappend worst [tcl::mathfunc::min {*}[dict values $before]] [worst_slack -$delay -corner $corner]
        }
        puts [format "vt_swap: %s %s: setup worst slack %.1f ps before, %.1f ps after; hold %.1f ps before, %.1f ps after" \
            $mode $corner {*}$worst]
    }
    set found [breaks $floors]
    puts "vt_swap: $mode: [llength $found] ends below their floor [lrange $found 0 4]"
    return [lmap line $found { string cat "$mode " $line }]
}

lappend failures {*}[report_mode layout $layout_floors]
foreach mode {shift func} {
    read_constraints $sdc $mode
    lappend failures {*}[report_mode $mode [dict get $floors $mode]]
}

# list of swapped cells
set lines {}
foreach inst [dict keys $swapped] {
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL old
    lappend lines [format "%s\t%s\t%s\t%.1f" [$inst getName] $old $master [dict get $slack_before $inst]]
}
set file [open $build/vt_swap.txt w]
puts $file "# generated by flow/tile/vt_swap.tcl from $build/eco.odb and $sdc"
foreach {label census} [list before $census_before after $census_after] {
    set counts [lindex $census 0]
    puts $file "# cells $label: SLVT [dict get $counts SL], LVT [dict get $counts L], RVT [dict get $counts R]"
}
puts $file "# instance\told master\tnew master\tsetup slack before (ps)"
puts $file [join [lsort $lines] \n]
close $file

if {[llength $failures]} {
    error "vt_swap: [llength $failures] failures, first: [lindex $failures 0]"
}
save_stage vt_swap
