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
    puts "[expr {$ok ? "PASS" : "FAIL"}] flat_timing $::mode $::corner $text"
}

proc read_input {command path args} {
    if {![file isfile $path]} {
        error "missing $path"
    }
    puts "read $path"
    $command {*}$args $path
}

proc report_number {pattern command} {
    with_output_to_variable text $command
    if {![regexp $pattern $text -> value]} {
        error "cannot read '[string trim $text]'"
    }
    return $value
}

set mode ""
set corner ""
if {[catch {
    set mode [setting MODE]
    set corner [setting CORNER]
    if {$corner ni {SS FF TT}} {
        error "CORNER is $corner, not SS, FF or TT"
    }
    set top_netlist [setting TOP_NETLIST]
    set tile_netlist [setting TILE_NETLIST]
    set top_spef [setting TOP_SPEF]
    set tile_spef [setting TILE_SPEF]
    set sdc [setting SDC constraints/vsb_top.sdc]
    set report [setting REPORT build/checks/flat_timing/${mode}_$corner.rpt]
    set ::env(VSB_MODE) $mode

    # libraries of the corner
    # The banks have a typical view alone, which serves every corner.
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
    if {[llength $tiles] != 8} {
        error "[llength $tiles] vsb_tile instances in $top_netlist, not 8"
    }
    foreach tile $tiles {
        read_input read_spef $tile_spef -path [get_full_name $tile]
    }

    set clock_tree_built 1
    read_input read_sdc $sdc
    set_propagated_clock [all_clocks]

    # parasitics
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "cannot read the parasitic annotation report"
    }
    # A driver left unconnected, or whose net has no load, carries no wire, so it
    # needs no parasitics.
    set names {}
    set loadless 0
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
            set loads [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == input"] : {}}]
            if {![llength $net] || (![llength $loads] && ![llength [get_ports -quiet -of_objects $net]])} {
                incr loadless
                continue
            }
        }
        if {[llength $names] < 3} {
            lappend names $name
        }
    }
    set unannotated [expr {$unannotated - $loadless}]
    verdict [expr {$unannotated == 0 && $partial == 0}] \
        "parasitics: $unannotated unannotated and $partial partly annotated drivers with loads $names ($loadless without a load left out)"

    # setup and hold
    set setup [report_number {worst slack max (\S+)} {report_worst_slack -max -digits 1}]
    set setup_total [report_number {tns max (\S+)} {report_tns -max -digits 1}]
    set hold [report_number {worst slack min (\S+)} {report_worst_slack -min -digits 1}]
    set hold_total [report_number {tns min (\S+)} {report_tns -min -digits 1}]
    verdict [expr {[string is double -strict $setup] && $setup >= 0}] "setup: worst slack $setup ps, total $setup_total ps"
    verdict [expr {[string is double -strict $hold] && $hold >= 0}] "hold: worst slack $hold ps, total $hold_total ps"

    # tile input budgets
    # The tile is signed off with its inputs changing no sooner than the mean clock arrival
    # at its registers. At the fast corner the earliest arrival at each tile input, taken
    # at the first cell inside the tile, is held to that budget.
    set budget_lines {}
    set groups_seen [dict create]
    if {$corner eq "FF"} {
        set earliest ""
        set register_clocks [all_registers -edge_triggered -clock_pins]
        foreach tile $tiles {
            set name [get_full_name $tile]
            set arrivals {}
            foreach pin $register_clocks {
                if {[string first "$name/" [get_full_name $pin]] != 0} continue
                set time [get_property $pin arrival_min_rise]
                if {[string is double -strict $time] && abs($time) < 1e6} {
                    lappend arrivals $time
                }
            }
            if {![llength $arrivals]} {
                error "no clocked register in $name"
            }
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
            foreach port [get_pins -of_objects $tile -filter "direction == input"] {
                if {[get_property $port lib_pin_name] eq "core_clk"} continue
                set net [get_nets -quiet [string map {[ \\[ ] \\]} [get_full_name $port]]]
                if {![llength $net]} continue
                foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    set load_name [get_full_name $load]
                    if {[string first "$name/" $load_name] != 0 || [get_property $load is_hierarchical]} continue
                    foreach kind {arrival_min_rise arrival_min_fall} {
                        set time [get_property $load $kind]
                        if {![string is double -strict $time] || abs($time) > 1e6} continue
                        set margin [expr {$time - $mean}]
                        if {$earliest eq "" || $margin < [lindex $earliest 0]} {
                            set earliest [list $margin [get_full_name $port] $load_name]
                        }
                        regsub {\[[0-9]+\]$} [get_property $port lib_pin_name] {} group
                        dict set groups_seen $group [expr {[dict exists $groups_seen $group] ? min([dict get $groups_seen $group], $margin) : $margin}]
                    }
                }
            }
        }
        if {$earliest eq ""} {
            error "no timed arrival at any tile input"
        }
        dict for {group margin} $groups_seen {
            lappend budget_lines [format "  %-20s earliest %7.1f ps after the mean" $group $margin]
        }
        verdict [expr {[lindex $earliest 0] >= 0.0}] [format "budget: earliest tile input %.1f ps after the registers' mean, at %s (%s), against the tile's 0 ps" {*}$earliest]
    }

    file mkdir [file dirname $report]
    with_output_to_variable paths {
        report_checks -path_delay max -group_path_count 20 -format end
        report_checks -path_delay min -group_path_count 20 -format end
        report_checks -path_delay max -fields {slew cap input_pins fanout}
        report_checks -path_delay min -fields {slew cap input_pins fanout}
    }
    set out [open $report w]
    if {[llength $budget_lines]} {
        puts $out "earliest arrival at the tile inputs, by port, against the mean clock arrival at the tile's registers"
        puts $out [join $budget_lines "\n"]
    }
    puts $out $paths
    close $out
    puts "wrote $report"
} message]} {
    puts "FAIL flat_timing $mode $corner: cannot run: $message"
    exit 1
}

puts "[expr {$failures ? "FAIL" : "PASS"}] flat_timing $mode $corner: $failures failed checks"
exit [expr {$failures ? 1 : 0}]
