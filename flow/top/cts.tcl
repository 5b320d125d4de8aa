source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl

source flow/top/corners.tcl
open_stage placed
source flow/top/settings.tcl
read_layout_constraints
set block [ord::get_db_block]

# Every switching port keeps a buffer of its own through the repairs that follow.
keep_port_buffers

proc remove_regions {pattern} {
    foreach region [[ord::get_db_block] getRegions] {
        if {![string match $pattern [$region getName]]} continue
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
}

# fences
# The unit fences have placed their units, but they also keep out every cell outside
# their groups: the FIFO's unnamed read gates, repair's buffers and the port buffers.
# Beside the output fence these were packed into the 5 um left by the last bank, and
# global routing overflowed there. The fences are removed and the cells spread again
# from where they stand, so that the tree's and repair's cells go next to their loads.
foreach name {stream_in input output} {
    remove_regions $name
}

# reset synchronisers
# A reset port has one period, less its outside budget and the tree's mean latency, to
# reach its synchroniser's clear pins, which is too little for the way from the southwest
# corner to the spine. The synchronisers go to their ports without the repeaters that led
# there, and are held there while the cells are spread.
set held {}
set repeaters {}
foreach inst [$block getInsts] {
    set clear [$inst findITerm RESETN]
    if {$clear eq "NULL" || [$clear getNet] eq "NULL"} continue
    set port [driving_port $clear]
    if {$port eq ""} continue
    set box [[$block findBTerm $port] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    lappend held $inst
    set net [$clear getNet]
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        set input [$driver findITerm A]
        if {[llength [[$input getNet] getBTerms]]} break
        lappend repeaters [$driver getName]
        set net [$input getNet]
    }
}
if {[llength $repeaters]} {
    remove_buffers {*}[lsort -unique $repeaters]
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus LOCKED
}
global_placement -incremental -timing_driven -density 0.60
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# test_mode tree
source flow/top/test_mode_tree.tcl
build_test_mode_tree
detailed_placement

# clock tree
# LVT buffers keep the trunk from the southwest corner to the far tiles inside the
# top's share of the insertion. Each tile pin is balanced against the insertion that
# the tile's view gives. The banks are left off the tree and hung on it afterwards.
source flow/top/bank_clocks.tcl
detach_bank_clocks
set_routing_layers -clock M4-M7
build_clock_tree 30 -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# port budgets
# The port delays count from the mean clock arrival, which the constraints take from the
# built tree once they are read again.
set ::clock_tree_built 1
read_layout_constraints
estimate_parasitics -placement
hang_bank_clocks $bank_offset
detailed_placement

# repair
estimate_parasitics -placement
report_hold_classes "after the tree" 5
repair_design
repair_timing -setup
repair_hold 5
detailed_placement
check_placement -verbose
save_stage cts

estimate_parasitics -placement
report_bank_offsets
check_test_mode_slew layout
report_clock_latency
report_clock_skew
report_placed_design
report_timing_summary
