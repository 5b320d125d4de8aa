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

    file mkdir [file dirname $report]
    with_output_to_variable paths {
        report_checks -path_delay max -group_path_count 20 -format end
        report_checks -path_delay min -group_path_count 20 -format end
        report_checks -path_delay max -fields {slew cap input_pins fanout}
        report_checks -path_delay min -fields {slew cap input_pins fanout}
    }
    set out [open $report w]
    puts $out $paths
    close $out
    puts "wrote $report"
} message]} {
    puts "FAIL flat_timing $mode $corner: cannot run: $message"
    exit 1
}

puts "[expr {$failures ? "FAIL" : "PASS"}] flat_timing $mode $corner: $failures failed checks"
exit [expr {$failures ? 1 : 0}]
