source flow/top/setup.tcl
source flow/common/reports.tcl
open_stage $::env(STAGE)
source flow/top/settings.tcl
read_checked_constraints $::env(VSB_MODE)
check_constraints $::env(VSB_MODE)

estimate_parasitics -placement
report_placed_design
report_timing_summary
report_scan_chains [lmap port [get_ports scan_in*] { get_name $port }]

# congestion
global_route -allow_congestion -verbose -congestion_report_file $build/$::env(STAGE)_congestion.rpt
