# layout is the flow's own mode, with functional clocks and the test controls free
set mode $::env(VSB_MODE)
if {$mode ni {func shift layout}} {
    error "vsb_tile_power.sdc: VSB_MODE is $mode, not one of func, shift, layout"
}

# corner of the context
# The sign-off names the corner of each timing run in SIGNOFF_ROLE. Without it, as in the
# layout flow, which times both corners at once, late values come from the slow corner and
# early ones from the fast corner.
set role_corners {slow SS typical TT fast FF}
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
    if {![dict exists $role_corners $::env(SIGNOFF_ROLE)]} {
        error "vsb_tile_power.sdc: SIGNOFF_ROLE is $::env(SIGNOFF_ROLE), not one of [dict keys $role_corners]"
    }
    set late_corner [dict get $role_corners $::env(SIGNOFF_ROLE)]
    set early_corner $late_corner
} else {
    set late_corner SS
    set early_corner FF
}
if {![info exists ::tile_context]} {
    set ::tile_context constraints/vsb_tile_1150_context.tcl
}
source $::tile_context

# core clock
source constraints/vsb_grade.tcl
if {$mode eq "shift"} {
    set period 10000
} else {
    set period $core_grade_period
}
create_clock -name core_clk -period $period -waveform [list 0 [expr {$period / 2}]] [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test controls
if {$mode eq "func"} {
    # no scan in functional operation, so every clock gate follows its own enable
    set_case_analysis 0 [get_ports scan_en]
    # test_mode is low in functional operation
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # every scan flop shifts and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    # test_mode is high while the chains shift
    set_case_analysis 1 [get_ports test_mode]
}

# port drivers and loads
# The clock tree is built for the slew that the top's last clock stage gives at the tile's
# clock pin. The clock's INVx4 driver takes the input transition that gives the tile's
# root clock buffer the flat design's slew through the tile's own wire, at each corner, and
# the slow corner's where both corners are timed at once. The data ports' BUFx4 would give
# about a third of that slew.
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set clock_driver [dict get $tile_context_clock_driver $late_corner]
    set_driving_cell -lib_cell INVx4_ASAP7_75t_R -pin Y -input_transition_rise [dict get $clock_driver rise] \
        -input_transition_fall [dict get $clock_driver fall] [get_ports core_clk]
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# pins without a flat path
# Pins that no timed path of release 1.5's flat design crosses in this mode keep release
# 1.4's shares against the mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
foreach port [get_ports -quiet [dict get $tile_context_untimed $mode]] {
    set name [get_full_name $port]
    if {$mode eq "shift"} {
        set share 4000
    } elseif {[string match depth_* $name] || [string match stream_* $name]} {
        set share 300
    } else {
        set share 400
    }
    if {[get_property $port direction] eq "input"} {
        set_input_delay {*}$outside -max $share $port
        set_input_delay {*}$outside -min 0 $port
    } else {
        set_output_delay {*}$outside -max $share $port
        set_output_delay {*}$outside -min 0 $port
    }
}

# pins in the flat context
# Each delay is the arrival (inputs) or required time (outputs) at the pin in release 1.5's
# flat timing, against the tile's clock pin, so it takes no reference pin. Before the tree is
# built the registers take the clock at the pin, so the delays move by release 1.4's mean
# clock arrival at its registers, as the shares above do by the mean itself.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set late_latency 0
    set early_latency 0
} else {
    set late_latency [dict get $tile_context_latency $late_corner]
    set early_latency [dict get $tile_context_latency $early_corner]
}

# port windows
# The sign-off holds each family of pins to one window against the mean clock arrival at
# every corner, and a pin's context can fall outside it where the top's delays and the
# tile's tree scale apart between corners. Such a pin's earliest arrival or required time
# is taken earlier, or its latest later, to the window's edge, which only costs slack.
proc window_edge {mode name direction latency} {
    set family [regsub {\[\d+\]$} $name *]
    if {![dict exists $::tile_context_windows $mode $family]} {
        error "vsb_tile_power.sdc: no window for $family in $mode"
    }
    set edge [dict get $::tile_context_windows $mode $family]
    expr {$direction eq "input" ? $edge + $latency : $edge - $latency}
}
# The generator's own context of zero delays has no windows.
set windowed [expr {[info exists ::clock_tree_built] && $::clock_tree_built && [dict size $tile_context_windows]}]
if {$windowed} {
    set late_mean [mean_clock_arrival core_clk $late_corner]
    set early_mean [mean_clock_arrival core_clk $early_corner]
}

foreach {name values} [dict get $tile_context_ports $mode $late_corner] {
    lassign $values direction rise fall
    if {$windowed} {
        set edge [window_edge [expr {$mode eq "layout" ? "func" : $mode}] $name $direction $late_mean]
        set rise [expr {max($rise, $edge)}]
        set fall [expr {max($fall, $edge)}]
    }
    if {$direction eq "input"} {
        set_input_delay -clock core_clk -max -rise [expr {$rise - $late_latency}] [get_ports $name]
        set_input_delay -clock core_clk -max -fall [expr {$fall - $late_latency}] [get_ports $name]
    } else {
        set_output_delay -clock core_clk -max -rise [expr {$rise + $late_latency}] [get_ports $name]
        set_output_delay -clock core_clk -max -fall [expr {$fall + $late_latency}] [get_ports $name]
    }
}
foreach {name values} [dict get $tile_context_ports $mode $early_corner] {
    lassign $values direction - - rise fall
    if {$windowed} {
        set edges {}
        foreach window_mode [expr {$mode eq "layout" ? {func shift} : $mode}] {
            if {$window_mode ne $mode && ![dict exists $::tile_context_windows $window_mode [regsub {\[\d+\]$} $name *]]} continue
            lappend edges [window_edge $window_mode $name $direction $early_mean]
        }
        set edge [tcl::mathfunc::min {*}$edges]
        set rise [expr {min($rise, $edge)}]
        set fall [expr {min($fall, $edge)}]
    }
    if {$direction eq "input"} {
        set_input_delay -clock core_clk -min -rise [expr {$rise - $early_latency}] [get_ports $name]
        set_input_delay -clock core_clk -min -fall [expr {$fall - $early_latency}] [get_ports $name]
    } else {
        set_output_delay -clock core_clk -min -rise [expr {$rise + $early_latency}] [get_ports $name]
        set_output_delay -clock core_clk -min -fall [expr {$fall + $early_latency}] [get_ports $name]
    }
}

# A pin that the flat design times in func but not in shift, the reset, keeps release
# 1.4's shift share in the layout mode beside its context, so that the flow repairs the
# hold that the shift mode asks of it.
if {$mode eq "layout"} {
    foreach port [get_ports -quiet [dict get $tile_context_untimed shift]] {
        if {[get_full_name $port] in [dict get $tile_context_untimed func]} continue
        if {[get_property $port direction] eq "input"} {
            set_input_delay {*}$outside -min 0 -add_delay $port
        } else {
            set_output_delay {*}$outside -min 0 -add_delay $port
        }
    }
}
