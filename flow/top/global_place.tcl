source flow/top/setup.tcl
open_stage grid
source flow/top/settings.tcl
read_constraints constraints/vsb_top.sdc layout

# fences
# The input stage sits at the west end of the spine, the broadcast in its middle, and the
# clock-crossing FIFO with the AXI master at the east end. Each fence spans the spine and is
# as long as its cells need at 60% of the rows that the banks and keep-outs leave free.
# They are drawn here, after the scan swap, which replaces every flop.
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

proc fence {name cells west east} {
    global spine_bottom spine_top
    set block [ord::get_db_block]
    set area 0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set blocked [lmap blockage [$block getBlockages] { $blockage getBBox }]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocked [$inst getBBox]
        }
    }
    set width 0.0
    set free 0.0
    while {$free < $area / 0.6} {
        set width [expr {$width + 0.432}]
        if {$west eq ""} {
            set x0 [expr {$east - $width}]
            set x1 $east
        } elseif {$east eq ""} {
            set x0 $west
            set x1 [expr {$west + $width}]
        } else {
            set x0 [expr {($west + $east - $width) / 2}]
            set x1 [expr {$x0 + $width}]
        }
        set free [expr {$width * ($spine_top - $spine_bottom)}]
        foreach box $blocked {
            set overlap_x [expr {min($x1, [microns [$box xMax]]) - max($x0, [microns [$box xMin]])}]
            set overlap_y [expr {min($spine_top, [microns [$box yMax]]) - max($spine_bottom, [microns [$box yMin]])}]
            if {$overlap_x > 0 && $overlap_y > 0} {
                set free [expr {$free - $overlap_x * $overlap_y}]
            }
        }
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $spine_bottom] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $spine_top]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "global place: fence %s, %d cells, %.0f um2, x %.3f to %.3f" $name [llength $cells] $area $x0 $x1]
}
lassign [spine_extent] spine_bottom spine_top
set core [[ord::get_db_block] getCoreArea]
set core_west [microns [$core xMin]]
set core_east [microns [$core xMax]]
set middle [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
fence stream_in [unit_cells $rtl top_stream_in] $core_west ""
fence input [unit_cells $rtl top_input] $middle $middle
fence output [concat [unit_cells $rtl top_cdc_fifo] [unit_cells $rtl top_axi_master]] "" $core_east

global_placement -timing_driven -density 0.60
save_stage global_place
