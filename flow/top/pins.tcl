source flow/top/setup.tcl
source flow/common/copy_pins.tcl
open_stage scan_swap

# The 1.15 GHz grade keeps release 1.2's pins, so that it is a drop-in for that top.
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

# west edge
# The clock arrives at the southwest corner. The primitive stream and the test ports
# enter at the spine, next to the input stage.
lassign [spine_extent] spine_bottom spine_top
set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n}] -region left:1.0-6.0
set_io_pin_constraint -pin_names [port_names {test_mode scan_en mbist_mode mbist_done mbist_fail scan_in[*] scan_out[*]}] \
    -region [format "left:%.3f-%.3f" [expr {$spine_bottom + 1.0}] [expr {$spine_bottom + 8.0}]]
set_io_pin_constraint -pin_names [port_names {prim_valid prim_ready prim_data[*]}] \
    -region [format "left:%.3f-%.3f" [expr {$spine_bottom + 8.0}] [expr {$spine_top - 1.0}]]

# east edge
# The fabric clock and reset enter beside the AXI ports, at the spine's east end.
set_io_pin_constraint -pin_names [port_names {fabric_clk fabric_rst_n}] \
    -region [format "right:%.3f-%.3f" [expr {$spine_bottom + 1.0}] [expr {$spine_bottom + 5.0}]]
set_io_pin_constraint -pin_names [port_names {axi_* status_*}] \
    -region [format "right:%.3f-%.3f" [expr {$spine_bottom + 5.0}] [expr {$spine_top - 1.0}]]

# north and south edges
# Each tile scan port stands on the tile's outer side in line with the tile's own pin.
dict for {tile inst} [tiles] {
    set edge [expr {$tile < 4 ? "bottom" : "top"}]
    for {set chain 0} {$chain < 8} {incr chain} {
        set bit [expr {8 * $tile + $chain}]
        foreach {port pin} [list "tile_scan_in\[$bit\]" "scan_in\[$chain\]" "tile_scan_out\[$bit\]" "scan_out\[$chain\]"] {
            set box [[$inst findITerm $pin] getBBox]
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set_io_pin_constraint -pin_names [list $port] -region [format "%s:%.3f-%.3f" $edge [expr {$x - 1.0}] [expr {$x + 1.0}]]
        }
    }
}

# The north and south pins keep off M7, whose supply straps at 5.4 um left the router
# short of room beside the pins that landed next to them.
place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 2
save_stage pins
