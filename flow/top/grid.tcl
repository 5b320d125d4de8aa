source flow/top/setup.tcl
open_stage taps

set block [ord::get_db_block]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine rows and mesh, shared M7, power-only M8
# M7 is shared with signals. Its straps cross every M6 stripe of every tile, at either
# orientation, and M8 takes the current across to the bump columns, up to 50 um for VDD
# and 75 um for VSS at the west end. M8 carries nothing else, so its straps are as wide
# as the layer allows, at the spacing that the kit asks between wide straps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.6

# bump columns
# Bumps sit on a 50 um grid from the die's southwest corner, VDD in the even columns
# and VSS in the odd ones, so each column has an M9 strap of its own net under it.
set core_west [microns [[$block getCoreArea] xMin]]
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 100.0 -offset [expr {25.0 - $core_west}] -nets VDD
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 100.0 -offset [expr {75.0 - $core_west}] -nets VSS

# The generated V6 arrays are closer than the kit's cut spacing, and M9's wide-metal
# rule wants its cuts apart, hence the two cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles
# The tile's supply pins are its M6 stripes, joined to the M7 straps above them.
define_pdn_grid -name tiles -macro -cells vsb_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# banks
# M5 straps over each macro join its M4 supply pins to the spine's M6. A bank draws some
# fifty times the current of the spine logic on the same area. Its straps are nearly
# twice as wide as the spine's, which doubles the cuts onto each M4 pin, and a VDD and
# VSS pair stands astride the macro's middle, where the analysis draws each pin's current.
define_pdn_grid -name banks -macro -cells $bank_masters -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.336
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# M6 over the banks at the west end
# The banks west of the first VSS column draw their VSS current from one side only, up
# to 60 um away. Over them each M6 stripe of the spine is copied halfway to the next,
# with its vias down to the bank's straps and up to M7, which doubles that path. The
# same over every bank left the middle of the spine too crowded to route.
set first_vss 75.0
set half_pitch [ord::microns_to_dbu 2.7]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $bank_masters} continue
    set bank [$inst getBBox]
    if {[microns [expr {([$bank xMin] + [$bank xMax]) / 2}]] > $first_vss} continue
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            set shapes {}
            foreach box [$wire getWires] {
                set y0 [expr {[$box yMin] + $half_pitch}]
                set y1 [expr {[$box yMax] + $half_pitch}]
                if {$y0 < [$bank yMin] || $y1 > [$bank yMax]} continue
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M5 M6}} continue
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    if {$x < [$bank xMin] || $x > [$bank xMax]} continue
                    lappend shapes [list $via $x [expr {($y0 + $y1) / 2}]]
                } elseif {[[$box getTechLayer] getName] eq "M6"} {
                    if {[$box xMax] < [$bank xMin] || [$box xMin] > [$bank xMax]} continue
                    lappend shapes [list [$box getTechLayer] [expr {max([$box xMin], [$bank xMin])}] $y0 [expr {min([$box xMax], [$bank xMax])}] $y1]
                }
            }
            foreach shape $shapes {
                if {[llength $shape] == 3} {
                    lassign $shape via x y
                    odb::dbSBox_create $wire $via $x $y STRIPE
                } else {
                    odb::dbSBox_create $wire {*}$shape STRIPE
                }
            }
        }
    }
}

# M9 straps
# M9 is at most 2 um wide, and pdngen drops a second strap of one net that close to the
# first. Each column's strap is copied with its vias, four times to fill the column's
# 16 um pad and again into the gaps between the pads. The straps in the gaps carry the
# current north and south to every M8 strap on its way to the pads, which the M7 straps
# alone did poorly for the banks furthest from a column of their net. The nets alternate
# across a gap, each beside the other net's pad.
set die_width [microns [[$block getDieArea] xMax]]
set columns {}
for {set x 25.0} {$x + 8.0 <= $die_width} {set x [expr {$x + 50.0}]} {
    lappend columns $x
}
set straps {}
foreach column $columns {
    set net [expr {round(($column - 25.0) / 50.0) % 2 ? "VSS" : "VDD"}]
    foreach shift {-7.2 -3.6 3.6 7.2} {
        lappend straps [list [expr {$column + $shift}] $net]
    }
}
set first [lindex $columns 0]
set last [lindex $columns end]
for {set x [expr {$first - 10.8}]} {$x - 0.8 >= 0.6} {set x [expr {$x - 3.6}]} {
    lappend straps [list $x VSS]
}
set last_other [expr {round(($last - 25.0) / 50.0) % 2 ? "VDD" : "VSS"}]
for {set x [expr {$last + 10.8}]} {$x + 0.8 <= $die_width - 0.6} {set x [expr {$x + 3.6}]} {
    lappend straps [list $x $last_other]
}
foreach column [lrange $columns 0 end-1] {
    set nets [expr {round(($column - 25.0) / 50.0) % 2 ? {VDD VSS} : {VSS VDD}}]
    for {set x [expr {$column + 10.8}]} {$x + 2.8 <= $column + 42.0} {set x [expr {$x + 3.6}]} {
        lappend straps [list $x [lindex $nets 0]]
        set nets [lreverse $nets]
    }
}

foreach net {VDD VSS} {
    set column [expr {$net eq "VDD" ? 25.0 : 75.0}]
    set template {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {abs([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $column) > 0.001} continue
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getTopLayer] getName] eq "M9"} {
                    lappend template [list $wire $via [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            } elseif {[[$box getTechLayer] getName] eq "M9"} {
                lappend template [list $wire [$box getTechLayer] [$box yMin] [$box yMax] [expr {[$box xMax] - [$box xMin]}]]
            }
        }
    }
    foreach strap $straps {
        lassign $strap x strap_net
        if {$strap_net ne $net} continue
        set centre [ord::microns_to_dbu $x]
        foreach shape $template {
            if {[llength $shape] == 3} {
                lassign $shape wire via y
                odb::dbSBox_create $wire $via $centre $y STRIPE
            } else {
                lassign $shape wire layer y0 y1 width
                odb::dbSBox_create $wire $layer [expr {$centre - $width / 2}] $y0 [expr {$centre + $width / 2}] $y1 STRIPE
            }
        }
    }
}

# strap check
# A strap that reaches under a pad must lie within it, on the pad's own net.
set misplaced 0
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set west [microns [$box xMin]]
            set east [microns [$box xMax]]
            foreach column $columns {
                if {$east <= $column - 8.0 || $west >= $column + 8.0} continue
                set net_of_column [expr {round(($column - 25.0) / 50.0) % 2 ? "VSS" : "VDD"}]
                if {$west < $column - 8.0 - 1e-6 || $east > $column + 8.0 + 1e-6 || $net_of_column ne $net} {
                    puts "grid: $net strap at x $west .. $east reaches under the $net_of_column pad at x $column"
                    incr misplaced
                }
            }
        }
    }
}
if {$misplaced} {
    error "grid: $misplaced M9 straps misplaced under pads"
}
save_stage grid
