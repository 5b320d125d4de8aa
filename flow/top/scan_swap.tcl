source flow/top/setup.tcl
open_stage floorplan

puts "scan swap: [swap_scan_flops] flops"
save_stage scan_swap
