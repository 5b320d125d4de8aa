source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl

source flow/top/corners.tcl
open_stage cts
source flow/top/settings.tcl
set ::clock_tree_built 1
read_layout_constraints
set_routing_layers -clock M4-M7
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# bank pin access
# A bank's pins are M4 squares on one edge, 0.144 um apart and on one M5 track. Left to
# itself, the router drops a via on each and stacks them along that track, which left
# some 3,000 markers at the pin edges that no further round removed. M5 is blocked in a
# strip along each pin edge, so that every pin is reached on M4 from the side. The
# strips stay until the finish stage.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $bank_masters} continue
    set box [$inst getBBox]
    set pin [[$inst findITerm rclk] getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
        set x0 [expr {[$box xMin] - 300}]
        set x1 [expr {[$box xMin] + 100}]
    } else {
        set x0 [expr {[$box xMax] - 100}]
        set x1 [expr {[$box xMax] + 300}]
    }
    odb::dbObstruction_create $block [$tech findLayer M5] $x0 [$box yMin] $x1 [$box yMax]
}

# stripe ends
# Where a top M6 stripe stops short of a tile, pdngen may leave less than the 0.072 um
# that wide M6 needs to the tile's M6 obstruction. Such an end is cut back to 0.144 um.
set spacing 72
set clearance 144
set tiles [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "vsb_tile" ? [$inst getBBox] : [continue]}
}]
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            foreach tile $tiles {
                if {$y1 <= [$tile yMin] || $y0 >= [$tile yMax]} continue
                if {$x0 >= [$tile xMax] && $x0 - [$tile xMax] < $spacing} {
                    set x0 [expr {[$tile xMax] + $clearance}]
                }
                if {$x1 <= [$tile xMin] && [$tile xMin] - $x1 < $spacing} {
                    set x1 [expr {[$tile xMin] - $clearance}]
                }
            }
            if {$x0 != [$box xMin] || $x1 != [$box xMax]} {
                odb::dbSBox_destroy $box
                odb::dbSBox_create $wire [$tech findLayer M6] $x0 $y0 $x1 $y1 STRIPE
                puts "route: $net M6 stripe at y [ord::dbu_to_microns $y0] cut back to x [ord::dbu_to_microns $x0] .. [ord::dbu_to_microns $x1]"
            }
        }
    }
}

# global route
global_route -congestion_report_file $build/route_congestion.rpt -verbose

# repair on global routes
# The routes run over the tiles and banks, and repair_design on them buffers some 10,000
# nets into or over blocks for sharper edges that no limit asks for. That doubled the
# markers of detailed routing and cost 40 ps, so slew and load are left to the tree
# stage's repair, and the limits are read again after extraction.
# Setup is repaired path by path: a repair that sizes every cell together before detailed
# routing put in 9,773 buffers for 81 failing ends and left global routing overflowed.
# The port budgets count from the mean clock arrival, which moves once the tree has wires,
# so the constraints are read again on the global routes.
estimate_parasitics -global_routing
read_layout_constraints
global_route -start_incremental
repair_setup_by_few_cells
repair_hold 5
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
report_timing_summary

# antennas
# The kit's technology LEF states no antenna rules and the kit has no diode cell, so
# nothing is repaired here. The check stops the stage if the rules ever appear.
set antennas [check_antennas]
if {$antennas} {
    error "route: $antennas nets break the antenna rules"
}

# detailed route
# Signals stay on M2 to M7. M8 and M9 carry the supplies alone. Over the middle banks the
# router came within 90 markers in 15 minutes and then only restarted, so it is given that
# long, and the ECO's route goes on from what is left.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build/route_drc.rpt -verbose 1 -droute_time_limit 900
save_stage route
