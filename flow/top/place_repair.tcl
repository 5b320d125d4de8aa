source flow/top/setup.tcl
open_stage scan_stitch
source flow/top/settings.tcl
read_checked_constraints layout

# static test inputs
# At 1.15 GHz the paths from scan_en into the tiles miss the core period by over a tenth of
# it, and repair then takes the clock as out of reach and stops early. The grade takes the
# later stages' setup exceptions on scan_en and mbist_mode from placement on.
if {$grade eq "1150"} {
    set_false_path -setup -from [get_ports scan_en]
    set_false_path -setup -from [get_ports mbist_mode]
}

# port buffers
# Every switching port gets a buffer of its own.
buffer_ports

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
check_constraints layout

# blocks
# Every tile and bank lies inside the core, on its grid, and clear of every other block.
set block [ord::get_db_block]
set core [$block getCoreArea]
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocks $inst
    }
}
foreach inst $blocks {
    set box [$inst getBBox]
    set grid [lmap step [expr {[[$inst getMaster] getName] eq "vsb_tile" ? {0.048 0.064} : {0.048 0.048}}] {
        ord::microns_to_dbu $step
    }]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "blocks: [$inst getName] lies outside the core"
    }
    if {[$box xMin] % [lindex $grid 0] || [$box yMin] % [lindex $grid 1]} {
        error "blocks: [$inst getName] is off its grid at [$box xMin] [$box yMin]"
    }
    foreach other $blocks {
        set second [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
            && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            error "blocks: [$inst getName] overlaps [$other getName]"
        }
    }
}

# supplies
# Repair's cells join the supplies, and both nets reach every supply pin.
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supplies: [$inst getName] [[$iterm getMTerm] getName] is on no net"
        }
    }
}
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals
save_stage placed
