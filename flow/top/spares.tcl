source flow/top/setup.tcl
source flow/common/spares.tcl
open_stage global_place

# units
# The units are found by their instance names in the top's RTL.
set rtl_file [open $::env(RTL_DIR)/vsb_top.sv]
set rtl [read $rtl_file]
close $rtl_file
proc cells_of {rtl module} {
    set names [regexp -all -inline "\\m$module\\s+(?:#\\s*\\(\[^;\]*?\\)\\s*)?(\\w+)\\s*\\(" $rtl]
    if {![llength $names]} {
        error "spares: no instance of $module in the top's RTL"
    }
    set cells {}
    foreach {match name} $names {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[regexp "^(g_\\w+\\\\?\\\[\\d+\\\\?\\\]\\.)?$name\\." [$inst getName]]} {
                lappend cells $inst
            }
        }
    }
    if {![llength $cells]} {
        error "spares: no cells of $module"
    }
    return $cells
}

# islands
# Four groups of four follow the data: the stream input's fence at the west end, the bank
# collars and BIST control along the spine, the compressor and writer on the core side of
# the east end, and the AXI master inside the output fence. The last four are clocked by
# the fabric clock, so that a fix at the master finds flops of its own domain.
set block [ord::get_db_block]
set core_clock [[$block findBTerm core_clk] getNet]
set fabric_clock [[$block findBTerm fabric_clk] getNet]
set stream_in [[$block findGroup stream_in] getInsts]
set spine [concat [cells_of $rtl top_mbist_collar] [cells_of $rtl top_mbist]]
set core_side [concat [cells_of $rtl top_compressor] [cells_of $rtl top_writer]]
set master [cells_of $rtl top_axi_master]

set enable [spare_scan_enable]
set obstacles [spare_obstacles]
set plan {}
set index 0
foreach {cells split clock} [list $stream_in y $core_clock $spine x $core_clock $core_side xy $core_clock \
        $master xy $fabric_clock] {
    foreach point [spare_points $cells $split] {
        lassign $point x y
        lassign [spare_island [format spare_%02d $index] $x $y $clock $enable $obstacles] obstacles line
        lappend plan $line
        incr index
    }
}
global_connect
write_spare_plan $plan flow/top/spares.tcl
save_stage spares
