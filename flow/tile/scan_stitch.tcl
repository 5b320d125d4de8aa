source flow/tile/setup.tcl

# The 1.15 GHz grade's spare islands enter between global placement and stitching.
open_stage [expr {$grade eq "1150" ? "spares" : "global_place"}]

set index 0
set lengths {}
foreach chain [order_scan_chains [scan_flops] 8 south] {
    set chain [scan_chain_end $chain *sync.sample*]
    connect_scan_chain $chain "scan_in\[$index\]" "scan_out\[$index\]"
    lappend lengths [llength $chain]
    incr index
}
puts "scan chains: $lengths"
save_stage scan_stitch
