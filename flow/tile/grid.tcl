source flow/tile/setup.tcl
open_stage taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# The M6 stripes are the tile's supply pins and run across the whole tile. Their pitch
# and offset put every stripe centre on an M6 track (0.016 um + 0.064 um steps) counted
# from the die's corner, and the die's height keeps them there when the tile is mirrored.
# The offset counts from the core's edge to the first stripe's centre, at least eight
# tracks in.
set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / 1000.0}]
set m6_width 0.288
set m6_offset [expr {fmod(0.016 - $core_bottom, 0.064) + 0.512}]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch 5.376 -offset $m6_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# stripe check
set off_track 0
foreach net {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            if {($centre - 16) % 64 != 0} {
                puts "grid: $net stripe at y [expr {$centre / 1000.0}] is off the M6 tracks"
                incr off_track
            }
        }
    }
}
if {$off_track} {
    error "grid: $off_track M6 stripes off the M6 tracks"
}
save_stage grid
