source flow/top/setup.tcl
open_stage grid
source flow/top/settings.tcl
read_checked_constraints layout

# fences
# The input stage sits at the west end of the spine, the broadcast in the middle of the
# tile columns, and the clock-crossing FIFO with the AXI master at the east end. Each fence
# grows until its cells fill the given share of the rows that blocks and hold rows leave
# free. They are drawn here, after the scan swap, which replaces every flop.
set rtl_file [open rtl/vsb_top.sv]
set rtl [read $rtl_file]
close $rtl_file
proc unit_cells {rtl module} {
    if {![regexp "\\m$module\\s+(?:#\\s*\\(\[^;\]*?\\)\\s*)?(\\w+)\\s*\\(" $rtl -> name]} {
        error "no instance of $module in the top's RTL"
    }
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "$name.*" [$inst getName]]} {
            lappend cells $inst
        }
    }
    if {![llength $cells]} {
        error "no cells under $name ($module)"
    }
    return $cells
}

proc fence {name cells seed grow density} {
    set block [ord::get_db_block]
    set area 0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set blocked [lmap blockage [$block getBlockages] { $blockage getBBox }]
    foreach region [$block getRegions] {
        if {[$region getRegionType] eq "EXCLUSIVE"} {
            lappend blocked {*}[$region getBoundaries]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocked [$inst getBBox]
        }
    }
    lassign $seed x0 bottom x1 top
    set free 0.0
    while {$free < $area / $density} {
        switch $grow {
            east { set x1 [expr {$x1 + 0.432}] }
            x { set x0 [expr {$x0 - 0.216}]; set x1 [expr {$x1 + 0.216}] }
            y { set bottom [expr {$bottom - 0.27}]; set top [expr {$top + 0.27}] }
        }
        set free [expr {($x1 - $x0) * ($top - $bottom)}]
        foreach box $blocked {
            set overlap_x [expr {min($x1, [microns [$box xMax]]) - max($x0, [microns [$box xMin]])}]
            set overlap_y [expr {min($top, [microns [$box yMax]]) - max($bottom, [microns [$box yMin]])}]
            if {$overlap_x > 0 && $overlap_y > 0} {
                set free [expr {$free - $overlap_x * $overlap_y}]
            }
        }
    }

    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $top]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "global place: fence %s, %d cells, %.0f um2, x %.3f to %.3f, y %.3f to %.3f" \
        $name [llength $cells] $area $x0 $x1 $bottom $top]
}
lassign [spine_extent] spine_bottom spine_top
set core [[ord::get_db_block] getCoreArea]
set core_west [microns [$core xMin]]
set core_east [microns [$core xMax]]
set tiles [tiles]
set middle [microns [expr {([[[dict get $tiles 1] getBBox] xMax] + [[[dict get $tiles 2] getBBox] xMin]) / 2}]]
set margin_east [microns [expr {[[[dict get $tiles 3] getBBox] xMax] + 1000}]]

# The input stage's spine register carries the stream to the middle, so it stands with the
# broadcast: the flops whose logic cone ends on the broadcast unit's flops, and every cell
# that serves only them. Synthesis names only registers and kept cells after their unit.
proc feeds {inst targets depth} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach sink [[$iterm getNet] getITerms] {
            if {![$sink isInputSignal]} continue
            set cell [$sink getInst]
            if {[$cell getName] in $targets} {
                return 1
            }
            if {$depth > 0 && ![[$cell getMaster] isSequential] && ![[$cell getMaster] isBlock]
                && [feeds $cell $targets [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}
set stream_in [unit_cells $rtl top_stream_in]
set input [unit_cells $rtl top_input]
set input_names [lmap inst $input { $inst getName }]
set spine_register {}
foreach inst $stream_in {
    if {[[$inst getMaster] isSequential] && [feeds $inst $input_names 6]} {
        lappend spine_register $inst
    }
}
set grown 1
while {$grown} {
    set grown 0
    foreach inst $stream_in {
        if {$inst in $spine_register} continue
        set sinks 0
        set served 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach sink [[$iterm getNet] getITerms] {
                if {[$sink isInputSignal]} {
                    incr sinks
                    if {[$sink getInst] ni $spine_register} {
                        set served 0
                    }
                }
            }
        }
        if {$sinks && $served} {
            lappend spine_register $inst
            set grown 1
        }
    }
}
fence stream_in [lmap inst $stream_in { expr {$inst in $spine_register ? [continue] : $inst} }] \
    [list $core_west $spine_bottom $core_west $spine_top] east 0.6
fence input [concat $input $spine_register] [list $middle $spine_bottom $middle $spine_top] x 0.6

# The FIFO's flops and read multiplexers want more room than the spine's east end has
# beside the last banks, so its fence takes the whole east margin, as far above and below
# the spine as it needs. Its flops are counted at 40%, since the multiplexers that
# synthesis leaves unnamed sit among them and crowd the vertical layers.
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
fence output [concat [unit_cells $rtl top_cdc_fifo] [unit_cells $rtl top_axi_master]] \
    [list $margin_east $spine_middle $core_east $spine_middle] y 0.4

global_placement -timing_driven -density 0.60
save_stage global_place
