# test_mode tree
# test_mode is held by case analysis in every mode, and repair leaves such a net as it
# is, which once left its 13 pins across the die at 1.5 ns of slew. Its tree is built
# here: one buffer for each tile column drives that column's pins, and the column
# buffers are chained from a buffer at the port, nearest column first.

set test_mode_buffer BUFx4_ASAP7_75t_R

proc build_test_mode_tree {} {
    global test_mode_buffer
    set block [ord::get_db_block]
    set port [$block findBTerm test_mode]
    set port_box [$port getBBox]
    set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
    set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
    set core [$block getCoreArea]
    set port_x [expr {min(max($port_x, [ord::dbu_to_microns [$core xMin]] + 1.0), [ord::dbu_to_microns [$core xMax]] - 1.0)}]
    set port_y [expr {min(max($port_y, [ord::dbu_to_microns [$core yMin]] + 1.0), [ord::dbu_to_microns [$core yMax]] - 1.0)}]

    # columns and spine
    set columns {}
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "vsb_tile"} continue
        set box [$inst getBBox]
        set centre [expr {round([ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]])}]
        if {$centre ni $columns} {
            lappend columns $centre
        }
        lappend rows [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set rows [lsort -real $rows]
    set spine_y [expr {([lindex $rows 0] + [lindex $rows end]) / 2.0}]

    # sinks by column
    set loads [dict create]
    foreach iterm [[$port getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set nearest ""
        foreach column $columns {
            if {$nearest eq "" || abs($column - $x) < abs($nearest - $x)} {
                set nearest $column
            }
        }
        dict lappend loads $nearest "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }

    # chain, farthest column first
    set farther {}
    set order [lsort -real -command {apply {{a b} {expr {$a > $b ? -1 : 1}}}} [dict keys $loads]]
    if {abs([lindex $order 0] - $port_x) < abs([lindex $order end] - $port_x)} {
        set order [lreverse $order]
    }
    set buffers {}
    foreach column $order {
        set pins [concat [dict get $loads $column] $farther]
        set buffer [insert_buffer -buffer_cell $test_mode_buffer -load_pins $pins \
            -location [list $column $spine_y] -buffer_name test_mode_column -net_name test_mode_column]
        lappend buffers [get_full_name $buffer]
        set farther [list [get_full_name $buffer]/A]
    }
    set buffer [insert_buffer -buffer_cell $test_mode_buffer -load_pins $farther \
        -location [list $port_x $port_y] -buffer_name test_mode_port -net_name test_mode_port]
    lappend buffers [get_full_name $buffer]
    set_dont_touch [get_cells $buffers]
    puts "test_mode tree: [llength $buffers] buffers for [llength [join [dict values $loads]]] pins in [dict size $loads] columns"
    return $buffers
}

# the slew at every pin of the tree, against the kit's 320 ps, in the mode given
proc check_test_mode_slew {mode} {
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match test_mode_* [$inst getName]]} {
            lappend buffers [$inst getName]
        }
    }
    if {[llength $buffers] < 2} {
        error "test_mode tree ($mode): [llength $buffers] buffers found"
    }
    set worst 0.0
    set nets [get_nets -of_objects [get_pins [lmap buffer $buffers { string cat $buffer /Y }]]]
    set pins [get_pins -of_objects [concat $nets [get_nets -of_objects [get_ports test_mode]]]]
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    puts [format "test_mode tree (%s): worst slew %.1f ps at %d pins" $mode $worst [llength $pins]]
    if {$worst > 320.0} {
        error "test_mode tree ($mode): slew $worst ps over 320 ps"
    }
}
