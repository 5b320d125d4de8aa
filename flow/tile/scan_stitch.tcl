source flow/tile/setup.tcl
open_stage global_place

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
