set insertion_limit 600.0
set skew_limit 100.0
# The banks are clocked ahead of the registers by design. Their offset is held to a window
# about the flow's 60 ps: enough for the banks' hold, and within the write paths' setup slack.
set bank_offset_window {30.0 100.0}
set failures 0

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

proc verdict {ok text} {
    if {!$ok} {
        incr ::failures
    }
    puts "[expr {$ok ? "PASS" : "FAIL"}] clock_tree $text"
}

proc read_input {command path args} {
    if {![file isfile $path]} {
        error "missing $path"
    }
    puts "read $path"
    $command {*}$args $path
}

# Registers alone: the banks, which a netlist without LEF does not mark as macros, are
# clocked ahead on purpose and reported on their own.
proc clock_sink {pin} {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match fakeregfile* [get_property $cell ref_name]]} {
        return 0
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $output clocks] ne ""} {
            return 0
        }
    }
    return 1
}

if {[catch {
    set corner [setting CORNER SS]
    set top_netlist [setting TOP_NETLIST]
    set tile_netlist [setting TILE_NETLIST]
    set top_spef [setting TOP_SPEF]
    set tile_spef [setting TILE_SPEF]
    set sdc [setting SDC constraints/vsb_top.sdc]
    set report [setting REPORT [setting REPORT_DIR build/checks]/clock_tree_$corner.txt]
    set ::env(VSB_MODE) [setting MODE func]

    # libraries of the corner
    suppress_msg 1212
    set platform /opt/orfs/flow/platforms/asap7
    foreach vt {L R SL} {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            read_input read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_*.lib*]] 0]
        }
    }
    foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
        read_input read_liberty $platform/lib/NLDM/$macro.lib
    }

    # both levels, linked flat
    read_input read_verilog $tile_netlist
    read_input read_verilog $top_netlist
    link_design vsb_top

    # The top's parasitics go first. A tile's read after them joins its port nets to the top's
    # nets at the tile pins, while the other order leaves those nets partly unannotated.
    read_input read_spef $top_spef
    set tiles [get_cells -filter "ref_name == vsb_tile"]
    if {[llength $tiles] == 0} {
        error "no vsb_tile instance in $top_netlist"
    }
    foreach tile $tiles {
        read_input read_spef $tile_spef -path [get_full_name $tile]
    }

    set clock_tree_built 1
    read_input read_sdc $sdc
    set_propagated_clock [all_clocks]
    report_worst_slack -max

    # parasitics of the clock network
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "cannot read the parasitic annotation report"
    }
    set clock_unannotated {}
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [get_property $pin clocks] ne ""} {
            lappend clock_unannotated $name
        }
    }
    verdict [expr {[llength $clock_unannotated] == 0}] \
        "parasitics: $unannotated unannotated and $partial partly annotated drivers, [llength $clock_unannotated] on the clock network [lrange $clock_unannotated 0 2]"

    # latency of every core clock register
    # Each latency is midway between the early and the late arrival, so the derates widen neither figure.
    set latencies {}
    set unclocked {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        if {![clock_sink $pin]} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        lappend latencies [list [get_full_name $pin] [expr {($early + $late) / 2.0}] $late]
    }
    verdict [expr {[llength $unclocked] == 0}] "arrivals: [llength $unclocked] registers without a clock arrival [lrange $unclocked 0 2]"
    if {[llength $latencies] == 0} {
        error "no register on core_clk"
    }

    file mkdir [file dirname $report]
    set out [open $report w]
    foreach item [lsort -real -index 1 $latencies] {
        puts $out [format "%-60s %8.1f %8.1f" {*}$item]
    }
    close $out
    puts "wrote $report (register clock pin, latency, late latency in ps)"

    # each level and tile
    set groups [dict create top {}]
    foreach tile $tiles {
        dict set groups [get_full_name $tile] {}
    }
    foreach item $latencies {
        set group top
        foreach tile $tiles {
            if {[string first "[get_full_name $tile]/" [lindex $item 0]] == 0} {
                set group [get_full_name $tile]
            }
        }
        dict lappend groups $group [lindex $item 1]
    }
    dict for {group values} $groups {
        if {[llength $values] == 0} {
            verdict 0 "sinks: no core clock register in $group"
            continue
        }
        set sorted [lsort -real $values]
        puts [format "  %-24s %6d registers, latency %6.1f to %6.1f ps" $group [llength $values] [lindex $sorted 0] [lindex $sorted end]]
    }

    # insertion and skew across both levels
    set sorted [lsort -real -index 1 $latencies]
    lassign [lindex $sorted 0] first_pin first_latency
    lassign [lindex $sorted end] last_pin last_latency
    set late_max [tcl::mathfunc::max {*}[lmap item $latencies { lindex $item 2 }]]
    verdict [expr {$last_latency <= $insertion_limit}] \
        [format "insertion: %.1f ps at %s, late %.1f ps (limit %.0f)" $last_latency $last_pin $late_max $insertion_limit]
    verdict [expr {$last_latency - $first_latency <= $skew_limit}] \
        [format "skew: %.1f ps from %s to %s (limit %.0f)" [expr {$last_latency - $first_latency}] $first_pin $last_pin $skew_limit]

    # banks, ahead of the registers' mean by their scheduled offset
    set mean [expr {[tcl::mathop::+ {*}[lmap item $latencies { lindex $item 1 }]] / double([llength $latencies])}]
    set offsets {}
    foreach cell [get_cells -filter "ref_name =~ fakeregfile*"] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] ni {rclk wclk}} continue
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
                error "no clock arrival at [get_full_name $pin]"
            }
            lappend offsets [list [get_full_name $pin] [expr {$mean - ($early + $late) / 2.0}]]
        }
    }
    if {[llength $offsets] != 32} {
        error "found [llength $offsets] bank clock pins, not 32"
    }
    set offsets [lsort -real -index 1 $offsets]
    lassign $bank_offset_window least most
    lassign [lindex $offsets 0] least_pin least_offset
    lassign [lindex $offsets end] most_pin most_offset
    verdict [expr {$least_offset >= $least && $most_offset <= $most}] \
        [format "banks: ahead of the registers' mean of %.1f ps by %.1f ps (%s) to %.1f ps (%s), window %.0f to %.0f" \
            $mean $least_offset $least_pin $most_offset $most_pin $least $most]
} message]} {
    puts "FAIL clock_tree: cannot run: $message"
    exit 1
}

puts "[expr {$failures ? "FAIL" : "PASS"}] clock_tree: $failures failed checks"
exit [expr {$failures ? 1 : 0}]
