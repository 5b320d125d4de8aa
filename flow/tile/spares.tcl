source flow/tile/setup.tcl
source flow/common/spares.tcl
open_stage global_place

# islands
# Eight islands sit on a regular grid of four columns and two rows over the core, where a
# fix in any unit finds one within about 17 um. A point near the clock port moves away
# from it, so that no island joins the tree's root buffers there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_port [lindex [[$block findBTerm core_clk] getBPins] 0]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set clearance [ord::microns_to_dbu 15]

set clock [[$block findBTerm core_clk] getNet]
set enable [spare_scan_enable]
set obstacles [spare_obstacles]
set plan {}
set index 0
foreach row {1 3} {
    foreach column {1 3 5 7} {
        set x [expr {[$core xMin] + $column * [$core dx] / 8}]
        set y [expr {[$core yMin] + $row * [$core dy] / 4}]
        set distance [expr {hypot($x - $port_x, $y - $port_y)}]
        if {$distance < $clearance} {
            set scale [expr {$clearance / max($distance, 1.0)}]
            set x [expr {$port_x + round(($x - $port_x) * $scale)}]
            set y [expr {$port_y + round(($y - $port_y) * $scale)}]
        }
        lassign [spare_island [format spare_%02d $index] $x $y $clock $enable $obstacles] obstacles line
        lappend plan $line
        incr index
    }
}
global_connect
write_spare_plan $plan flow/tile/spares.tcl
save_stage spares
