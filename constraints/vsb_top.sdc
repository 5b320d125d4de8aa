# layout is the flow's own mode, with functional clocks, scan_en and mbist_mode free
set mode $::env(VSB_MODE)
if {$mode ni {func shift mbist layout}} {
    error "vsb_top.sdc: VSB_MODE is $mode, not one of func, shift, mbist, layout"
}

# core clock
source constraints/vsb_grade.tcl
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period $core_grade_period
}
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
if {$mode eq "shift"} {
    set fabric_period 10000
    set fabric_setup 30
} else {
    set fabric_period 1250
    set fabric_setup 25
}
create_clock -name fabric_clk -period $fabric_period -waveform [list 0 [expr {$fabric_period / 2}]] [get_ports fabric_clk]
set_clock_uncertainty -setup $fabric_setup [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# test controls
if {$mode eq "func"} {
    # no scan in functional operation, so every clock gate follows its own enable
    set_case_analysis 0 [get_ports scan_en]
    # the reset synchronisers are in use in functional operation
    set_case_analysis 0 [get_ports test_mode]
    # the banks take the functional ports
    set_case_analysis 0 [get_ports mbist_mode]
} elseif {$mode eq "shift"} {
    # every scan flop shifts and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    # the reset synchronisers are bypassed while the chains shift
    set_case_analysis 1 [get_ports test_mode]
    # memory test is off while the chains shift
    set_case_analysis 0 [get_ports mbist_mode]
    # the core reset is held released while the chains shift
    set_case_analysis 1 [get_ports core_rst_n]
    # the fabric reset is held released while the chains shift
    set_case_analysis 1 [get_ports fabric_rst_n]
} elseif {$mode eq "mbist"} {
    # no scan during memory test
    set_case_analysis 0 [get_ports scan_en]
    # the reset synchronisers are in use during memory test
    set_case_analysis 0 [get_ports test_mode]
    # the banks take the BIST collars
    set_case_analysis 1 [get_ports mbist_mode]
} else {
    # The reset synchronisers stay in use during layout, because the bypass would join the two clocks.
    set_case_analysis 0 [get_ports test_mode]
}

# port drivers and loads
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 8 [get_ports axi_* -filter "direction == output"]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the banks have one typical view for every corner, so they take twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# resets
# The reset ports are asynchronous and reach only the clear pins of the reset synchronisers,
# which resolve the release. Their arrival is bounded to one core period and removal is not checked.
set_max_delay $core_grade_period -ignore_clock_latency -from [get_ports core_rst_n] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports core_rst_n] -to [all_registers -async_pins]
set_max_delay $core_grade_period -ignore_clock_latency -from [get_ports fabric_rst_n] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports fabric_rst_n] -to [all_registers -async_pins]

# reset bypass
# The reset ports reach the reset synchronisers' clear pins and, through each synchroniser's
# bypass mux, the synchronous resets. Synthesis may build that mux as a hazard-free gate with
# a consensus term, or copy it, and the timer then sees the port through it with test_mode low.
if {$mode ne "shift"} {
    set clears [lmap pin [all_registers -async_pins] { get_full_name $pin }]
    set nets [get_nets {core_rst_n fabric_rst_n}]
    while {[llength $nets]} {
        set next {}
        foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set kind [get_lib_cells -of_objects $cell]
            if {[get_full_name $pin] in $clears} {
                continue
            } elseif {[get_property $kind is_buffer] || [get_property $kind is_inverter]} {
                lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } else {
                # test_mode is low outside shift, so no bypass mux passes the reset port
                set_disable_timing $pin
            }
        }
        set nets $next
    }
}

# output fifo, core to fabric
# The header write pointer crosses in Gray code through a two-flop synchroniser, so only its skew
# between bits matters. One core period bounds it, and hold is left to the synchroniser.
set_max_delay $core_grade_period -ignore_clock_latency -from [get_cells *header_write_gray*] -to [get_cells *u_header_write_sync.sample*]
set_false_path -hold -from [get_cells *header_write_gray*] -to [get_cells *u_header_write_sync.sample*]
# Beat words are read in the fabric domain only after the synchronised header pointer shows their
# burst, two fabric clocks after they were written, so their paths need only a bound of one core period.
set_max_delay $core_grade_period -ignore_clock_latency -from [get_cells *g_beat*word*] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_cells *g_beat*word*] -to [get_clocks fabric_clk]
# Header words are read like beat words, behind the synchronised header pointer.
set_max_delay $core_grade_period -ignore_clock_latency -from [get_cells *g_header*word*] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_cells *g_header*word*] -to [get_clocks fabric_clk]
# The core reset state reaches the fabric side through a two-flop synchroniser.
set_max_delay $core_grade_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells *u_core_state_sync.sample*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells *u_core_state_sync.sample*]

# output fifo, fabric to core
# The header completion pointer crosses in Gray code through a two-flop synchroniser.
set_max_delay $core_grade_period -ignore_clock_latency -from [get_cells *header_done_gray*] -to [get_cells *u_header_done_sync.sample*]
set_false_path -hold -from [get_cells *header_done_gray*] -to [get_cells *u_header_done_sync.sample*]
# The fabric reset state reaches the core side through a two-flop synchroniser.
set_max_delay $core_grade_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_cells *u_fabric_state_sync.sample*]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_cells *u_fabric_state_sync.sample*]

# scan enable during layout
if {$mode eq "layout"} {
    # scan_en stays free during layout, so that shift paths are repaired too. It is static against
    # the fabric clock, and the shift mode times its paths into fabric flops at one 10 ns clock.
    set_false_path -from [get_ports scan_en] -to [get_clocks fabric_clk]
}

# scan lockup latches
# A lockup latch hands a chain from one clock's flops to the other's. Outside shift the two
# clocks are asynchronous, so its path into the next flop's SI is a crossing and one core
# period bounds it. In shift the clocks run in phase and the path stays timed.
set lockups [get_cells -quiet *_lockup]
if {$mode ne "shift" && [llength $lockups]} {
    set_max_delay $core_grade_period -ignore_clock_latency -from $lockups
    set_false_path -hold -from $lockups
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# primitive stream
set prim_inputs [get_ports {prim_valid prim_data*}]
set prim_outputs [get_ports prim_ready]

# axi write master
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]

# core side test, reset and scan
set core_inputs [get_ports {core_rst_n test_mode scan_en mbist_mode tile_scan_in*}]
set core_outputs [get_ports {mbist_done mbist_fail tile_scan_out*}]
for {set chain 0} {$chain < 11} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}

# fabric side status, reset and scan
# top scan chain 11 begins and ends among the fabric flops
set fabric_inputs [get_ports {fabric_rst_n scan_in[11]}]
set fabric_outputs [get_ports {status_* scan_out[11]}]

if {$mode eq "shift"} {
    set_input_delay {*}$core -max 4000 [concat $prim_inputs $core_inputs]
    set_input_delay {*}$core -min 0 [concat $prim_inputs $core_inputs]
    set_output_delay {*}$core -max 4000 [concat $prim_outputs $core_outputs]
    set_output_delay {*}$core -min 0 [concat $prim_outputs $core_outputs]
    set_input_delay {*}$fabric -max 4000 [concat $axi_inputs $fabric_inputs]
    set_input_delay {*}$fabric -min 0 [concat $axi_inputs $fabric_inputs]
    set_output_delay {*}$fabric -max 4000 [concat $axi_outputs $fabric_outputs]
    set_output_delay {*}$fabric -min 0 [concat $axi_outputs $fabric_outputs]
} else {
    # The top alone takes the mean clock arrival over its own registers. Across the tiles,
    # whose registers the core clock reaches about 13 ps sooner at the fast corner, the mean
    # and with it the inputs' hold budget come that much earlier, so in layout the core-side
    # inputs are held 15 ps longer.
    set core_hold [expr {$mode eq "layout" ? -15 : 0}]
    set_input_delay {*}$core -max 380 [concat $prim_inputs $core_inputs]
    set_input_delay {*}$core -min $core_hold [concat $prim_inputs $core_inputs]
    set_output_delay {*}$core -max 380 [concat $prim_outputs $core_outputs]
    set_output_delay {*}$core -min 0 [concat $prim_outputs $core_outputs]
    set_input_delay {*}$fabric -max 625 $axi_inputs
    set_input_delay {*}$fabric -min 0 $axi_inputs
    set_output_delay {*}$fabric -max 625 $axi_outputs
    set_output_delay {*}$fabric -min 0 $axi_outputs
    set_input_delay {*}$fabric -max 380 $fabric_inputs
    set_input_delay {*}$fabric -min 0 $fabric_inputs
    set_output_delay {*}$fabric -max 380 $fabric_outputs
    set_output_delay {*}$fabric -min 0 $fabric_outputs
}
