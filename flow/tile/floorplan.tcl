source flow/tile/setup.tcl

read_kit_lef
read_verilog $build/synth.v
link_design vsb_tile
read_constraints constraints/vsb_tile.sdc layout

# core size
# The core takes the synthesized cells, and the growth of every flop into its scan twin,
# at 58% utilization.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set scan_growth [expr {$scan_growth + double([$twin getWidth]) * [$twin getHeight] / $micron / $micron - $area}]
    }
}
set core_side [expr {sqrt(($cell_area + $scan_growth) / 0.58)}]

# die
# Rows are 0.27 um and sites 0.054 um. The die is a multiple of the M5 pitch wide, and
# 0.032 um more than a multiple of the M6 pitch high, so that its M6 stripes fall on the
# top's M6 tracks both as placed and mirrored about x.
set rows [expr {round($core_side / 0.27)}]
set sites [expr {2 * round($core_side / 0.108)}]

# The 1.15 GHz grade takes the 1.05 GHz grade's core, 248 rows of 1242 sites, so that it
# is a drop-in for that tile.
if {$grade eq "1150"} {
    set rows 248
    set sites 1242
}
set margin 1.08
set core_width [expr {$sites * 0.054}]
set core_height [expr {$rows * 0.27}]
set die_width [expr {ceil(($core_width + 2 * $margin) / 0.048) * 0.048}]
set die_height [expr {ceil(($core_height + 2 * $margin - 0.032) / 0.064) * 0.064 + 0.032}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $scan_growth $core_width $core_height $die_width $die_height]
save_stage floorplan
