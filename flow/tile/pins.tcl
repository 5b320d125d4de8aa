source flow/tile/setup.tcl
source flow/common/copy_pins.tcl
open_stage scan_swap

# The 1.15 GHz grade keeps the 1.05 GHz grade's pins, so that it is a drop-in for that tile.
if {$grade eq "1150"} {
    copy_pins $::env(PIN_SOURCE)
    save_stage pins
    exit
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]] {
            lappend names $port
        }
    }
    return $names
}

# spine edge
# The tile's spine edge is north as placed. The depth bank stands west of the middle
# of the tile's column and the stream bank east of it, so their pins are grouped there,
# each in bit order, with the clock and the static inputs between them. The broadcast, split
# in two halves, and the batch signals come along the spine and take the stretches on either side.
set die_width [expr {[[[ord::get_db_block] getDieArea] dx] / 1000.0}]
set groups [list \
    [concat [port_names {bcast_valid bcast_credit}] [lrange [port_names {bcast_data[*]}] 0 127]] \
    [port_names {depth_rd_en depth_rd_addr[*] depth_rd_data[*] depth_wr_en depth_wr_addr[*] depth_wr_data[*]}] \
    [port_names {core_clk core_rst_n scan_en test_mode tile_id[*]}] \
    [port_names {stream_wr_en stream_wr_addr[*] stream_wr_data[*] stream_wr_mask[*]}] \
    [concat [lrange [port_names {bcast_data[*]}] 128 end] [port_names {batch_done drain_free occ_mask[*]}]]]

# Pins go on M3 and M5 two tracks apart, about 17 a micron. A bank group stays on one
# layer to keep its order, about 12 a micron on M3.
set ordered {0 1 0 1 0}
set lengths [lmap group $groups kept $ordered { expr {max(2.0, ($kept ? 0.08 : 0.06) * [llength $group])} }]
set middle_start [expr {($die_width - [lindex $lengths 2]) / 2}]
set start [expr {$middle_start - [lindex $lengths 0] - [lindex $lengths 1]}]
foreach group $groups length $lengths kept $ordered {
    set end [expr {$start + $length}]
    set_io_pin_constraint -pin_names $group -region [format "top:%.3f-%.3f" $start $end]
    if {$kept} {
        set_io_pin_constraint -pin_names $group -group -order
    }
    set start $end
}

# outer edge
# Each chain's ports sit at the middle of one eighth of the south edge, since the
# chains are cut into eight slices of the placed flops from west to east.
for {set chain 0} {$chain < 8} {incr chain} {
    set middle [expr {($chain + 0.5) * $die_width / 8}]
    set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
        -region [format "bottom:%.3f-%.3f" [expr {$middle - 1}] [expr {$middle + 1}]]
}

place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 2
save_stage pins
