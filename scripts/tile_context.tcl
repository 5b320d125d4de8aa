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

set platform /opt/orfs/flow/platforms/asap7
proc read_corner {corner args} {
    foreach vt {L R SL} {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            read_input read_liberty [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_*.lib*]] 0] {*}$args
        }
    }
}

# The timer gives INF, or a huge number, where no path is timed.
proc number {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return "-"
    }
    return [format %.4f $value]
}

proc extreme {function values} {
    set found "-"
    foreach value $values {
        if {$value ne "-" && ($found eq "-" || [expr "${function}($value, $found)"] == $value)} {
            set found $value
        }
    }
    return $found
}

proc leaf_slacks {pins} {
    lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        extreme min [lmap pin $pins { number [get_property $pin $property] }]
    }
}

proc leaf_slews {pins} {
    lmap property {slew_max_rise slew_max_fall} {
        extreme max [lmap pin $pins { number [get_property $pin $property] }]
    }
}

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc path_slack {corner side transition direction port} {
    set option [expr {$direction eq "input" ? "-${transition}_from" : "-${transition}_to"}]
    set paths [find_timing_paths -corner $corner -path_delay $side $option $port]
    if {![llength $paths]} {
        return "-"
    }
    number [get_property [lindex $paths 0] slack]
}

proc row {args} {
    lappend ::lines [join $args "\t"]
}

set lines {}
if {[catch {
    set role [setting ROLE]
    set mode [setting MODE]
    set run_corners [setting CORNERS]
    set ::env(VSB_MODE) $mode
    suppress_msg 1212

    if {$role eq "flat"} {
        # both levels linked flat, as the flat timing check reads them
        if {[llength $run_corners] != 1} {
            error "the flat design is timed one corner at a time, not $run_corners"
        }
        read_corner $run_corners
        # The banks have a typical view alone, which serves every corner.
        foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
            read_input read_liberty $platform/lib/NLDM/$macro.lib
        }
        read_input read_verilog [setting TILE_NETLIST]
        read_input read_verilog [setting TOP_NETLIST]
        link_design vsb_top

        # The top's parasitics go first, so that each tile's joins its port nets to the top's.
        read_input read_spef [setting TOP_SPEF]
        set tiles [get_cells -filter "ref_name == vsb_tile"]
        if {[llength $tiles] != 8} {
            error "[llength $tiles] vsb_tile instances, not 8"
        }
        foreach tile $tiles {
            read_input read_spef [setting TILE_SPEF] -path [get_full_name $tile]
        }
        set ::clock_tree_built 1
        read_input read_sdc [setting SDC]
        set_propagated_clock [all_clocks]

        with_output_to_variable setup_text {report_worst_slack -max -digits 2}
        with_output_to_variable hold_text {report_worst_slack -min -digits 2}
        if {![regexp {worst slack max (\S+)} $setup_text -> setup] || ![regexp {worst slack min (\S+)} $hold_text -> hold]} {
            error "cannot read the worst slack report"
        }
        row worst $setup $hold

        # worst slack at each tile pin
        # Every path through an input pin reaches one of the tile's own loads on the pin's
        # inner net, and every path through an output pin one of the loads outside the tile
        # on the pin's outer net, so the worst of those loads is the worst through the pin.
        set tile_inputs {}
        set tile_outputs {}
        foreach tile $tiles {
            set instance [get_full_name $tile]
            foreach pin [get_pins -of_objects $tile] {
                set port [get_property $pin lib_pin_name]
                set outer [get_nets -quiet -of_objects $pin]
                if {[get_property $pin direction] eq "input"} {
                    set inner [get_nets -quiet [escaped "$instance/$port"]]
                    set loads {}
                    foreach load [expr {[llength $inner] ? [get_pins -quiet -of_objects $inner -filter "direction == input"] : {}}] {
                        if {![get_property $load is_hierarchical] && [string first "$instance/" [get_full_name $load]] == 0} {
                            lappend loads $load
                        }
                    }
                    if {$port eq "core_clk"} {
                        set drivers [expr {[llength $outer] ? [get_pins -quiet -of_objects $outer -filter "direction == output"] : {}}]
                        if {![llength $loads] || ![llength $drivers]} {
                            error "no clock driver or load at $instance/core_clk"
                        }
                        row slew $instance {*}[leaf_slews $loads] {*}[leaf_slews $drivers]
                        continue
                    }
                    lappend tile_inputs $pin
                    row slack $instance $port input {*}[leaf_slacks $loads]
                    row input_slew $instance $port {*}[leaf_slews $loads]
                } else {
                    set loads {}
                    set others {}
                    if {[llength $outer]} {
                        foreach load [get_pins -quiet -of_objects $outer -filter "direction == input"] {
                            if {[get_property $load is_hierarchical]} {
                                lappend others [get_full_name $load]
                            } elseif {[string first "$instance/" [get_full_name $load]] != 0} {
                                lappend loads $load
                            }
                        }
                        lappend loads {*}[get_ports -quiet -of_objects $outer -filter "direction == output"]
                    }
                    if {[llength $others]} {
                        row cross net [get_full_name $pin] [join $others ,] -
                    }
                    lappend tile_outputs $pin
                    row slack $instance $port output {*}[leaf_slacks $loads]
                }
            }
        }

        # paths from one tile pin to another
        # A path that leaves a tile and enters one again would count its slack at both pins.
        foreach {first second} [list $tile_outputs $tile_inputs $tile_inputs $tile_outputs] {
            foreach side {max min} {
                foreach path [find_timing_paths -path_delay $side -through $first -through $second -group_path_count 20] {
                    row cross $side [get_full_name [get_property $path startpoint]] \
                        [get_full_name [get_property $path endpoint]] [number [get_property $path slack]]
                }
            }
        }
    } elseif {$role eq "tile"} {
        # the tile alone, with the constraints that take the context
        define_corners {*}$run_corners
        foreach corner $run_corners {
            read_corner $corner -corner $corner
        }
        read_input read_verilog [setting TILE_NETLIST]
        link_design vsb_tile
        read_input read_spef [setting TILE_SPEF]
        set ideal [info exists ::env(IDEAL)]
        if {!$ideal} {
            set ::clock_tree_built 1
        }
        set ::tile_context [setting CONTEXT]
        if {![file isfile $::tile_context]} {
            error "missing $::tile_context"
        }
        read_input read_sdc [setting SDC]
        if {!$ideal} {
            set_propagated_clock [all_clocks]
        }
        set clock_loads [get_pins -of_objects [get_nets core_clk] -filter "direction == input"]

        if {[info exists ::env(SLEW_TARGET)]} {
            # clock driver's input transition
            # The flat design gives the tile's root clock buffer the slew of the top's last
            # clock stage through its wire. The tile's INVx4 clock driver takes the input
            # transition that gives the root buffer that slew through the tile's own wire. Its
            # rising output follows a falling input, and the other way round.
            lassign $::env(SLEW_TARGET) target_rise target_fall
            set input_rise 140.0
            set input_fall 140.0
            set step 20.0
            set reached {}
            for {set round 0} {$round < 12} {incr round} {
                set_driving_cell -lib_cell INVx4_ASAP7_75t_R -pin Y -input_transition_rise $input_rise \
                    -input_transition_fall $input_fall [get_ports core_clk]
                lassign [leaf_slews $clock_loads] reached_rise reached_fall
                if {abs($reached_rise - $target_rise) < 0.05 && abs($reached_fall - $target_fall) < 0.05} break
                if {[llength $reached]} {
                    lassign $reached last_rise last_fall last_input_rise last_input_fall
                    set gain_rise [expr {$input_fall != $last_input_fall ? ($reached_rise - $last_rise) / ($input_fall - $last_input_fall) : 0.2}]
                    set gain_fall [expr {$input_rise != $last_input_rise ? ($reached_fall - $last_fall) / ($input_rise - $last_input_rise) : 0.2}]
                } else {
                    set gain_rise 0.2
                    set gain_fall 0.2
                }
                set reached [list $reached_rise $reached_fall $input_rise $input_fall]
                set input_fall [expr {min(320.0, max(5.0, $input_fall + ($target_rise - $reached_rise) / max($gain_rise, 0.02)))}]
                set input_rise [expr {min(320.0, max(5.0, $input_rise + ($target_fall - $reached_fall) / max($gain_fall, 0.02)))}]
            }
            row pin_slew $run_corners $input_rise $input_fall $reached_rise $reached_fall
        } else {
            # Each corner is timed apart, since a pin's slack property gives the worst of all.
            set ports [lsort [lmap port [get_ports -filter "direction != inout"] { get_full_name $port }]]
            foreach corner $run_corners {
                foreach name $ports {
                    if {$name eq "core_clk"} continue
                    set port [get_ports [escaped $name]]
                    set direction [get_property $port direction]
                    set slacks {}
                    foreach side {max min} {
                        foreach transition {rise fall} {
                            lappend slacks [path_slack $corner $side $transition $direction $port]
                        }
                    }
                    row slack $corner $name $direction {*}$slacks
                }
            }

            # slews at the first cells, where the flat design is measured
            if {[llength $run_corners] == 1 && !$ideal} {
                row mean $run_corners [mean_clock_arrival core_clk]
                row slew $run_corners {*}[leaf_slews $clock_loads]
                foreach name $ports {
                    set port [get_ports [escaped $name]]
                    if {$name eq "core_clk" || [get_property $port direction] ne "input"} continue
                    set net [get_nets -quiet [escaped $name]]
                    set loads [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == input"] : {}}]
                    row input_slew $run_corners $name {*}[leaf_slews $loads]
                }
            }

            # paths straight through the tile
            foreach side {max min} {
                foreach path [find_timing_paths -path_delay $side -from [all_inputs -no_clocks] -to [all_outputs] -group_path_count 20] {
                    row through $side [get_full_name [get_property $path startpoint]] \
                        [get_full_name [get_property $path endpoint]] [number [get_property $path slack]]
                }
            }
        }
    } else {
        error "ROLE is $role, not flat or tile"
    }

    set out [open [setting OUT] w]
    puts $out [join $lines "\n"]
    close $out
    puts "wrote [setting OUT]: [llength $lines] lines"
} message]} {
    puts "FAIL tile_context: cannot run: $message"
    exit 1
}
puts "DONE tile_context $role $mode $run_corners"
exit 0
