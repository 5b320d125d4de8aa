source flow/top/setup.tcl

read_kit_lef [concat $bank_lefs $tile_lef]
read_verilog $build/synth.v
link_design vsb_top

set block [ord::get_db_block]
proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}
proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

# outline
# The tiles' origins stay on 0.048 um in x and 0.064 um in y, so that their M5 pins and
# M6 stripes fall on the top's tracks in both rows. The spine between the rows is 60 um,
# enough for the placed and repaired top logic at about half the rows that the banks leave,
# and the die's width follows from its height at about 1.6:1.
set tile_master [[ord::get_db] findMaster vsb_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set channel 8.064
set row_south [snap 10.5 0.064]
set spine_bottom [expr {$row_south + $tile_height}]
set row_north [snap_up [expr {$spine_bottom + 60.0}] 0.064]
set spine_top $row_north
set die_height [snap [expr {$row_north + $tile_height + $row_south}] 0.27]
set die_width [snap [expr {1.6 * $die_height}] 0.432]

# A strip of more than half a bump pitch without a bump column at the east edge would
# be fed from 100 um away, so the die is widened to take that column's 16 um pad.
set bump_edge [expr {25.0 + 50.0 * floor(($die_width - 33.0) / 50.0) + 8.0}]
if {$die_width - $bump_edge > 25.0} {
    set die_width [snap_up [expr {$bump_edge + 50.0 + 0.5}] 0.432]
}

# The columns start 12 um from the west edge, room for the clock's way north from the
# southwest corner, and leave the wider margin in the east to the clock-crossing FIFO.
set column_pitch [expr {$tile_width + $channel}]
set column_west [snap 12.0 0.048]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0.432 0.54 [expr {$die_width - 0.432}] [expr {$die_height - 0.54}]]
source $platform/openRoad/make_tracks.tcl

# tiles
# South row tiles 0 to 3 as drawn, north row tiles 4 to 7 mirrored about x, west to east,
# so that every tile's spine edge faces the spine.
dict for {tile inst} [tiles] {
    set x [expr {$column_west + ($tile % 4) * $column_pitch}]
    if {$tile < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $row_south] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $row_north] -orientation MX
    }
    $inst setPlacementStatus LOCKED
    dict set tile_of [$inst getName] $tile
}

# The bank belongs to the tile whose write enable reaches it through the bank's test mux.
proc driving_tile {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq "vsb_tile"} {
            return $inst
        }
        if {$depth == 0 || [[$inst getMaster] isSequential]} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set tile [driving_tile $input [expr {$depth - 1}]]
                if {$tile ne ""} {
                    return $tile
                }
            }
        }
    }
    return ""
}

# banks
# Depth banks stand west of the middle of their tile's column and stream banks east of
# it, pins facing the middle, where the tile has its bank pins. The south tile's banks
# are the inner pair and the north tile's the outer pair, so that the two never overlap.
# The outer bank's pins face the gap between the two banks of a side, so the gap holds
# that bank's input muxes and the wires that pass between the spine's halves. At 8 um the
# routes in the gaps at the middle of the spine did not close.
set middle_gap 12.0
set bank_gap 12.0
set spine_clearance 2.112
set banks 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $bank_masters} continue
    set owner [driving_tile [$inst findITerm wen_in] 4]
    if {$owner eq ""} {
        error "no tile drives [$inst getName]"
    }
    set tile [dict get $tile_of [$owner getName]]
    set bank_width [microns [$master getWidth]]
    set bank_height [microns [$master getHeight]]
    set middle [expr {$column_west + ($tile % 4) * $column_pitch + $tile_width / 2}]
    set offset [expr {$middle_gap / 2 + ($tile < 4 ? 0 : $bank_width + $bank_gap)}]
    if {[$master getName] eq "fakeregfile_64x64"} {
        set x [snap [expr {$middle - $offset - $bank_width}] 0.048]
        set orientation MY
    } else {
        set x [snap [expr {$middle + $offset}] 0.048]
        set orientation R0
    }
    if {$tile < 4} {
        set y [snap_up [expr {$spine_bottom + $spine_clearance}] 0.048]
    } else {
        set y [snap [expr {$spine_top - $spine_clearance - $bank_height}] 0.048]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus LOCKED
    incr banks
}
if {$banks != 16} {
    error "found $banks banks"
}

# channels
# Global placement keeps out of the channels between neighbouring tiles. The blockage is
# soft, because the rows there keep their end caps.
foreach row_y [list $row_south $row_north] {
    for {set column 0} {$column < 3} {incr column} {
        set x [expr {$column_west + $column * $column_pitch + $tile_width}]
        create_blockage -soft -region [list $x $row_y [expr {$x + $channel}] [expr {$row_y + $tile_height}]]
    }
}

puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, channel %.3f um, spine %.3f um (y %.3f to %.3f)" \
    $die_width $die_height $tile_width $tile_height $channel [expr {$spine_top - $spine_bottom}] $spine_bottom $spine_top]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "floorplan: %s %s at %.3f %.3f %s" [[$inst getMaster] getName] [$inst getName] \
            [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
    }
}
save_stage floorplan
