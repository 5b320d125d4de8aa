proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc read_input {command path args} {
    if {![file isfile $path]} {
        error "missing $path"
    }
    puts "read $path"
    $command {*}$args $path
}

proc worst_slack {side args} {
    # the timer may run the body in a scope of its own, so it gets no variables
    with_output_to_variable text [list report_checks -path_delay $side {*}$args -digits 3]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        error "no $side path [join $args]: [string trim $text]"
    }
    if {![regexp -line {^Endpoint: (\S+)} $text -> endpoint] && ![regexp -line {^\s*Endpoint:\s*(\S+)} $text -> endpoint]} {
        set endpoint "?"
    }
    return [list $slack $endpoint]
}

if {[catch {
    set role [setting ROLE]
    set corner [setting CORNER]
    set arcs [setting ARCS]
    suppress_msg 1212
    source flow/common/kit.tcl

    if {$role eq "routed"} {
        # the routed level with the constraints that its views were written from
        read_kit_liberty $corner
        foreach library [expr {[info exists ::env(LIBRARIES)] ? $::env(LIBRARIES) : ""}] {
            read_input read_liberty $library
        }
        read_input read_verilog [setting NETLIST]
        link_design [setting DESIGN]
        read_input read_spef [setting SPEF]
        read_input read_sdc [setting SDC]
        set_propagated_clock [all_clocks]
    } elseif {$role eq "model"} {
        # the level's Liberty cell alone, in a wrapper that only names its ports
        read_input read_liberty [setting MODEL]
        read_input read_verilog [setting WRAPPER]
        link_design views_check
        foreach {kind port clock} $arcs {
            if {[llength [get_clocks -quiet $clock]] == 0} {
                create_clock -name $clock -period 1000 [get_ports $clock]
            }
        }
        # The cell's arcs hold its own clock tree, which an ideal clock would take out.
        set_propagated_clock [all_clocks]

        # The parent's derate applies to the cell's delay arcs, while its check arcs
        # already hold the level's own.
        lassign [setting DERATE] early late
        set_timing_derate -early -cell_delay $early
        set_timing_derate -late -cell_delay $late
    } else {
        error "ROLE is $role, not routed or model"
    }

    # Each arc is timed from a zero port delay without uncertainty, so that the
    # slack gives the arc itself.
    foreach {kind port clock} $arcs {
        set_clock_uncertainty 0 [get_clocks $clock]
        if {$kind ni {input output}} {
            error "arc kind $kind is not input or output"
        }
    }
    foreach {kind port clock} $arcs {
        if {$kind ne "input"} continue
        set period [get_property [get_clocks $clock] period]
        set_input_delay 0 -clock $clock [get_ports $port]
        lassign [worst_slack max -from $port] slack endpoint
        puts "FIGURE $kind $port setup [expr {$period - $slack}] $endpoint"
        lassign [worst_slack min -from $port] slack endpoint
        puts "FIGURE $kind $port hold [expr {-$slack}] $endpoint"
    }

    # Outputs are timed from the clock alone. A path from an input port, such as
    # mbist_mode through to prim_ready, is a combinational arc of its own.
    foreach clock [all_clocks] {
        unset_input_delay -clock $clock [all_inputs -no_clocks]
    }
    foreach {kind port clock} $arcs {
        if {$kind ne "output"} continue
        set period [get_property [get_clocks $clock] period]
        set_output_delay 0 -clock $clock [get_ports $port]
        set_load -pin_load [setting LOAD] [get_ports $port]
        lassign [worst_slack max -to $port] slack endpoint
        puts "FIGURE $kind $port late [expr {$period - $slack}] $endpoint"
        lassign [worst_slack min -to $port] slack endpoint
        puts "FIGURE $kind $port early $slack $endpoint"
    }
} message]} {
    puts "FAIL check_views: cannot run: $message"
    exit 1
}
exit 0
