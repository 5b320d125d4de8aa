set failures 0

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

proc verdict {ok text} {
    if {!$ok} {
        incr ::failures
    }
    puts "[expr {$ok ? "PASS" : "FAIL"}] eco_paths $text"
}

# slack of the worst path of one report_checks call, or fail when none is timed
proc worst {label args} {
    with_output_to_variable text {report_checks {*}$args -digits 1}
    puts $text
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        verdict 0 "$label: no timed path"
        return
    }
    verdict [expr {$slack >= 0}] [format "%s: %.1f ps" $label $slack]
}

if {[catch {
    set netlist [setting NETLIST]
    set tile_lib [setting TILE_LIB]
    set run [setting SIGNOFF_RUN]
    set used [setting SPARES_USED]

    # the slow corner with the sign-off's extracted parasitics, the top's constraints in func
    # and the specification's 5% on-chip variation
    suppress_msg 1212
    set platform /opt/orfs/flow/platforms/asap7
    foreach vt {L R SL} {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            read_input read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_SS_*.lib*]] 0]
        }
    }
    foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
        read_input read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_input read_liberty $tile_lib
    read_input read_verilog $netlist
    link_design vsb_top
    read_input read_spef $run/parasitics/SS.spef
    set ::env(VSB_MODE) func
    set clock_tree_built 1
    read_input read_sdc constraints/vsb_top.sdc
    set_propagated_clock [all_clocks]
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05

    # the spare flop that holds the count's fifth bit, from the ECO's own list
    set flop ""
    set list_file [open $used]
    foreach line [split [read $list_file] \n] {
        if {[regexp {^(\S+)\s+SDFH\S*\s+u_axi_master\.outstanding\[4\]} $line -> name]} {
            set flop $name
        }
    }
    close $list_file
    if {$flop eq ""} {
        error "$used names no flop for u_axi_master.outstanding\[4\]"
    }
    set flop_pin [get_pins $flop/D]
    set take_pin [get_pins u_axi_master.u_address_gate.u_icg/ENA]
    if {[llength $take_pin] != 1} {
        error "no address clock gate enable"
    }

    # setup of the ports' paths into the fifth bit, and of the take's loads
    worst "setup axi_awready to $flop" -path_delay max -from [get_ports axi_awready] -to $flop_pin -format full_clock_expanded
    worst "setup axi_bvalid to $flop" -path_delay max -from [get_ports axi_bvalid] -to $flop_pin -format full_clock_expanded
    set take_net [get_nets -of_objects $take_pin]
    foreach pin [get_pins -of_objects $take_net -filter "direction == input"] {
        worst "setup through the take to [get_full_name $pin]" -path_delay max -through $pin
    }
} message]} {
    verdict 0 "cannot run: $message"
}

if {$failures} {
    puts "FAIL eco_paths: $failures checks failed"
    exit 1
}
puts "PASS eco_paths: every path met"
