source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl

set bank_masters {fakeregfile_64x64 fakeregfile_128x64}
set bank_lefs [lmap bank $bank_masters { file join $platform lef $bank.lef }]
set tile_lef $tile_build/vsb_tile.lef

read_kit_liberty SS [concat [lmap bank $bank_masters { file join $platform lib NLDM $bank.lib }] $tile_build/vsb_tile_SS.lib]

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

# The spine runs between the south row's tiles and the north row's, found from the placed tiles.
proc spine_extent {} {
    set bottom ""
    set top ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "vsb_tile"} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            set bottom [expr {$bottom eq "" ? [$box yMax] : max($bottom, [$box yMax])}]
        } else {
            set top [expr {$top eq "" ? [$box yMin] : min($top, [$box yMin])}]
        }
    }
    list [microns $bottom] [microns $top]
}

# Tile t drives tile_scan_out[8t] from its scan_out[0], past port buffers at most.
proc tile_number {inst} {
    set net [[$inst findITerm {scan_out[0]}] getNet]
    for {set level 0} {$level < 3} {incr level} {
        foreach port [$net getBTerms] {
            regexp {\[(\d+)\]} [$port getName] -> bit
            return [expr {$bit / 8}]
        }
        set next ""
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal] && [[[$sink getInst] getMaster] getName] ne "vsb_tile"} {
                foreach output [[$sink getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        set next [$output getNet]
                    }
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} break
        set net $next
    }
    error "[$inst getName] scan_out\[0\] reaches no port"
}

proc tiles {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "vsb_tile"} {
            dict set found [tile_number $inst] $inst
        }
    }
    if {[dict size $found] != 8} {
        error "found [dict size $found] tiles"
    }
    return $found
}

# Every constraint must match something: the timer only warns of one that does not.
proc read_checked_constraints {mode} {
    global build
    set log $build/constraints_$mode.log
    log_begin $log
    read_constraints constraints/vsb_top.sdc $mode
    log_end
    set file [open $log]
    set unmatched [regexp -all -line -inline {^.*(not found|does nothing).*$} [read $file]]
    close $file
    if {[llength $unmatched]} {
        error "constraints ($mode): [llength $unmatched] lines match nothing, first: [lindex $unmatched 0]"
    }
}

# No endpoint may go untimed, no register unclocked, in any mode.
proc check_constraints {mode} {
    global build
    set log $build/check_setup_$mode.log
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock \
        -no_input_delay -no_output_delay > $log
    set file [open $log]
    set gaps [regexp -all -line -inline {^Warning: There (?:is|are) .*$} [read $file]]
    close $file
    if {[llength $gaps]} {
        error "constraints ($mode): [join $gaps {; }]"
    }
}
