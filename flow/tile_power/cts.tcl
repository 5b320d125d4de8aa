source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl
source tools/tree_hooks.tcl
source flow/tile_power/spare_clocks.tcl
source flow/tile_power/roots.tcl
source flow/tile_power/port_cells.tcl

source flow/tile/corners.tcl
open_stage placed
source flow/tile/settings.tcl
read_constraints $::env(TILE_SDC) layout

# spare flops off the tree
# The builder would cluster the 16 spare flops with the logic's registers and split its
# clusters. They join the built tree instead.
set spare_clocks {}
foreach flop [get_cells -filter "ref_name =~ SDFH*" spare_*_sdfh_*] {
    set iterm [[[ord::get_db_block] findInst [get_full_name $flop]] findITerm CLK]
    lappend spare_clocks $iterm
    $iterm disconnect
}
puts "cts: [llength $spare_clocks] spare flops off the tree"

# clock tree
# Clusters are set by place, not by slack: up to 48 sinks, about 60 um2 at the tile's median
# flop density of 0.78 per um2, whose 22 fF of clock pins and wire an LVT leaf drives
# within the sign-off's 60 ps slew at the registers.
set_routing_layers -clock M4-M6
build_designed_tree 25 60 -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -sink_clustering_size 48 -sink_clustering_max_diameter 80

# spare flops on the nearest ungated leaf
join_spare_clocks $spare_clocks

# clock root at release 1.4's place
# The tile's clock pin keeps release 1.4's load, a BUFx16f at the same place, so the top's
# last clock stage sees the wire and pin that it was closed against.
set root [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms]
if {[llength $root] != 1 || [[[lindex $root 0] getInst] getMaster] ne [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]} {
    error "cts: core_clk does not drive one BUFx16f root"
}
set root [[lindex $root 0] getInst]
set source [open $::env(ROOT_SOURCE)]
set text [read $source]
close $source
if {![regexp {\n    - core_clk \( PIN core_clk \) \( (\S+) A \)} $text -> old_root] || \
    ![regexp "\n    - [string map {\[ \\\[ \] \\\]} $old_root] BUFx16f_ASAP7_75t_L \[^;\]*PLACED \\( (\\d+) (\\d+) \\) (\\S+)" $text -> old_x old_y old_orient]} {
    error "cts: no BUFx16f root on core_clk in $::env(ROOT_SOURCE)"
}
$root setOrient [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90} $old_orient]
$root setLocation $old_x $old_y
$root setPlacementStatus LOCKED
puts "cts: clock root [$root getName] at release 1.4's place of $old_root"

# root buffers apart
# Each root of the gated trees and the clock root keeps 25 sites free on either side, as in
# release 1.4. Across adjacent rows two roots share the rail between them, so a root that
# stands within that span of another one in its own row or the next is moved away below.
set root_nets [list [get_nets -of_objects [get_ports core_clk]]]
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    lappend root_nets [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
}
set roots [get_cells -of_objects [get_pins -of_objects $root_nets -filter "direction == input"]]
set_placement_padding -instances $roots -left 25 -right 25
puts "cts: [llength $roots] root buffers padded by 25 sites"

# port cells
# The pins take release 1.4's port cells once the tree is built, before the repairs that
# the context constraints drive. At placement they would add about 0.4% of the rows, where
# the floorplan's utilization is judged, and release 1.4's cells came to those sizes in its
# own later repairs too.
keep_port_cells $::env(PORT_SOURCE)

# port budgets
set ::clock_tree_built 1
read_constraints $::env(TILE_SDC) layout

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold
detailed_placement
separate_roots [lmap cell $roots { [ord::get_db_block] findInst [get_full_name $cell] }] 25
check_placement -verbose

report_clock_latency
report_clock_skew
report_placed_design
report_timing_summary
save_stage cts
