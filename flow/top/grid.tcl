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
# fifty times the current of the spine logic on the same area, so its straps are nearly
# twice as wide as the spine's, which doubles the cuts onto each M4 pin.
define_pdn_grid -name banks -macro -cells $bank_masters -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# M9 straps under the pads
# M9 is at most 2 um wide, and pdngen drops a second strap of one net that close to the
# first. Each column's strap is copied with its vias 3.6 and 7.2 um to either side, so
# that five straps fill the 16 um pad.
set strap_pitch [ord::microns_to_dbu 3.6]
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        set shapes {}
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getTopLayer] getName] eq "M9"} {
                    lappend shapes [list $via [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            } elseif {[[$box getTechLayer] getName] eq "M9"} {
                lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach shape $shapes {
            foreach copy {-2 -1 1 2} {
                set shift [expr {$copy * $strap_pitch}]
                if {[llength $shape] == 3} {
                    lassign $shape via x y
                    odb::dbSBox_create $wire $via [expr {$x + $shift}] $y STRIPE
                } else {
                    lassign $shape layer x0 y0 x1 y1
                    odb::dbSBox_create $wire $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1 STRIPE
                }
            }
        }
    }
}

# strap check
# Every strap must lie within its bump column's 16 um pad, on the column's own net.
set misplaced 0
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set column [expr {round(($centre - 25.0) / 50.0)}]
            set net_of_column [expr {$column % 2 ? "VSS" : "VDD"}]
            if {abs($centre - 25.0 - 50.0 * $column) + 0.8 > 8.0 + 1e-6 || $net_of_column ne $net} {
                puts "grid: $net strap at x $centre is not under a $net pad"
                incr misplaced
            }
        }
    }
}
if {$misplaced} {
    error "grid: $misplaced M9 straps off their pads"
}
save_stage grid
