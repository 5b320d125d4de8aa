# layout is the flow's own mode, with functional clocks and the test controls free
set mode $::env(VSB_MODE)
if {$mode ni {func shift layout}} {
    error "vsb_tile.sdc: VSB_MODE is $mode, not one of func, shift, layout"
}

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
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# spine ports
# The broadcast register and the credit counters stand in the middle of the spine, up to
# 180 um from a tile pin. At the slow corner its clock-to-output (110 ps) and 180 um of
# repeated M5 (0.8 ps/um, 145 ps) come to 255 ps, so 400 ps leaves the spine 145 ps for
# the fan-out to eight tiles, and the tile one period less 430 ps to its first register
# (522 ps at 1.05 GHz, 439 ps at 1.15 GHz).
set spine_inputs [get_ports {bcast_valid bcast_data* drain_free core_rst_n tile_id* test_mode scan_en scan_in*}]
set spine_outputs [get_ports {bcast_credit batch_done occ_mask* scan_out*}]

# bank ports
# The banks stand in the spine against the tile's spine edge, about 30 um from its pins.
# Read data leaves the macro 218 ps after its clock and reaches the pin by 300 ps. Writes
# and read requests pass the bank wrapper's BIST mux (40 ps), 30 um of wire (25 ps) and up to
# five hold buffers (125 ps) before the macro's 50 ps setup, 240 ps in all, so 300 ps again.
set bank_inputs [get_ports {depth_rd_data*}]
set bank_outputs [get_ports {depth_rd_en depth_rd_addr* depth_wr_* stream_wr_*}]

if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 4000 [concat $spine_inputs $bank_inputs]
    set_input_delay {*}$outside -min 0 [concat $spine_inputs $bank_inputs]
    set_output_delay {*}$outside -max 4000 [concat $spine_outputs $bank_outputs]
    set_output_delay {*}$outside -min 0 [concat $spine_outputs $bank_outputs]
} else {
    set_input_delay {*}$outside -max 400 $spine_inputs
    set_input_delay {*}$outside -min 0 $spine_inputs
    set_input_delay {*}$outside -max 300 $bank_inputs
    set_input_delay {*}$outside -min 0 $bank_inputs
    set_output_delay {*}$outside -max 400 $spine_outputs
    set_output_delay {*}$outside -min 0 $spine_outputs
    set_output_delay {*}$outside -max 300 $bank_outputs
    set_output_delay {*}$outside -min 0 $bank_outputs
}
