proc report_placed_design {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
    set cell_area 0.0
    set cells 0
    set vts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        incr cells
        regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
        dict incr vts $vt
    }
    puts [format "design: %d cells, cell area %.1f um2, core %.1f um2, utilization %.1f%%" \
        $cells $cell_area $core_area [expr {100 * $cell_area / $core_area}]]
    dict for {vt count} $vts {
        puts [format "design: Vt %s %d cells, %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
    }
}

proc report_timing_summary {} {
    puts [format "timing: setup worst slack %.1f ps, total negative slack %.1f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts [format "timing: hold worst slack %.1f ps, total negative slack %.1f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1
    report_checks -path_delay min -group_path_count 3 -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# chains are counted from their input ports, so a broken link shows as a short chain
proc report_scan_chains {inputs} {
    set lengths {}
    foreach input $inputs {
        lassign [trace_scan_chain $input] flops output
        puts "scan: $input [llength $flops] flops to [expr {$output eq "" ? "no output" : $output}]"
        lappend lengths [llength $flops]
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    puts [format "scan: %d chains, %d to %d flops, spread %.1f%%" [llength $lengths] $shortest $longest \
        [expr {100.0 * ($longest - $shortest) / $longest}]]
}

# the port that drives a pin through buffers and pairs of inverters, or nothing
proc driving_port {iterm} {
    set net [$iterm getNet]
    set inverted 0
    for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? "" : [$bterm getName]}]
        }
        set input "NULL"
        foreach driver [$net getITerms] {
            set master [[[$driver getInst] getMaster] getName]
            if {[$driver isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set input [[$driver getInst] findITerm A]
                set inverted [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# every clock gate's test enable and every scan flop's SE on the port scan_en
proc report_scan_enables {} {
    set gates 0
    set flops 0
    set wrong {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            incr gates
        } elseif {[string match SDFH* $master]} {
            incr flops
        } else {
            continue
        }
        if {[driving_port [$inst findITerm SE]] ne "scan_en"} {
            lappend wrong [$inst getName]
        }
    }
    puts "scan: $gates clock gates and $flops scan flops, [llength $wrong] of them with SE not on scan_en [lrange $wrong 0 4]"
}

# hold ends by class
# The ends under the hold margin at the fast corner, before repair, counted by what
# launches and what captures them, with the delay that each class lacks in all. Shift
# links are split by whether both flops sit behind the same clock gate, and input ports
# by their name.
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set level 0} {$level < 32} {incr level} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        if {[regexp {^ICG} [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return [$net getName]
}

# the launching register's clock pin or block clock pin, or else the input port, past the
# clock network that the path's pins begin with
proc launch_point {end} {
    set pins [[$end path] pins]
    for {set index [expr {[llength $pins] - 1}]} {$index >= 0} {incr index -1} {
        set pin [lindex $pins $index]
        if {[get_property $pin is_register_clock]} {
            return [get_full_name $pin]
        }
    }
    get_full_name [lindex $pins end]
}

proc hold_class {launch capture} {
    set launch_port [expr {[string first / $launch] < 0}]
    if {[regexp {u_ram/} $capture]} {
        if {$launch_port} { return "banks, from ports" }
        if {[regexp {u_tile/} $launch]} { return "banks, from the tiles" }
        if {[regexp {collar} $launch]} { return "banks, from the BIST collars" }
        return "banks, from other top registers"
    }
    if {[regexp {/SI$} $capture]} {
        set block [ord::get_db_block]
        set from [$block findInst [file dirname $launch]]
        set to [$block findInst [file dirname $capture]]
        if {$from ne "NULL" && $to ne "NULL" && [[$from getMaster] getName] ne "vsb_tile"
            && [clock_gate_of $from] eq [clock_gate_of $to]} {
            return "scan shift, behind one clock gate"
        }
        return "scan shift, across clock gates"
    }
    if {[string first / $capture] < 0} { return "output ports" }
    if {$launch_port} {
        regsub {\[[0-9]+\]$} $launch {} port
        return "from input port $port"
    }
    if {[regexp {u_tile/} $capture]} { return "tile inputs" }
    return "other"
}

proc report_hold_classes {label margin} {
    set counts [dict create]
    set lacking [dict create]
    foreach end [find_timing_paths -path_delay min -corner FF -slack_max $margin \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        set class [hold_class [launch_point $end] [get_full_name [$end pin]]]
        if {![dict exists $counts $class]} {
            dict set counts $class 0
            dict set lacking $class 0.0
        }
        dict incr counts $class
        dict set lacking $class [expr {[dict get $lacking $class] + $margin - [$end slack] * 1e12}]
    }
    puts "hold ends under $margin ps at the fast corner, $label:"
    set total 0
    foreach class [lsort [dict keys $counts]] {
        puts [format "  %-40s %6d ends, %9.1f ps lacking in all" $class [dict get $counts $class] [dict get $lacking $class]]
        incr total [dict get $counts $class]
    }
    puts [format "  %-40s %6d ends" total $total]
}
