# bank clocks
# The banks are clocked ahead of the registers, so that their 50 ps hold is met by the
# tile port registers and the collars without delay cells. The offset is paid for from
# the setup slack of the write paths, and the read paths gain it. The banks are kept
# off the tree while it is built, and each is then hung, through a buffer of its own,
# on the tree point whose arrival comes nearest its target.

set bank_offset 60
set bank_clock_buffer BUFx6f_ASAP7_75t_L

proc bank_instances {} {
    global bank_masters
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $bank_masters} {
            lappend banks $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
}

proc detach_bank_clocks {} {
    foreach bank [bank_instances] {
        foreach pin {rclk wclk} {
            [$bank findITerm $pin] disconnect
        }
    }
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# latest arrival, at the slow corner, or with -early the soonest, at the fast one
proc arrival {pin {kind max}} {
    get_property [get_pins $pin] arrival_${kind}_rise
}

# mean arrival at the top's flops, which the tree balances with the tiles' registers
proc register_mean_arrival {{kind max}} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        set sum [expr {$sum + [arrival [$inst getName]/CLK $kind]}]
        incr count
    }
    expr {$sum / $count}
}

# outputs of the core clock's buffers ahead of any clock gate, with their arrivals and places
proc tree_points {} {
    set points {}
    set nets [list [[[ord::get_db_block] findBTerm core_clk] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set inst [$sink getInst]
            if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                set name [$inst getName]/[[$output getMTerm] getName]
                lappend points [list [$output getNet] [arrival $name] {*}[pin_centre $output]]
                lappend nets [$output getNet]
            }
        }
    }
    return $points
}

# The tree point whose arrival, with the buffer and the wire to the bank, comes nearest the
# target. The buffer's own delay is learnt from each try at the bank, and points already
# tried are left out.
proc nearest_point {points x y target delay tried} {
    set best ""
    set best_cost ""
    foreach point $points {
        lassign $point net time px py
        if {[$net getName] in $tried} continue
        set distance [ord::dbu_to_microns [expr {abs($px - $x) + abs($py - $y)}]]
        if {$distance > 150} continue
        set cost [expr {abs($time + $delay + 0.1 * $distance - $target) + 0.05 * $distance}]
        if {$best eq "" || $cost < $best_cost} {
            set best $point
            set best_cost $cost
        }
    }
    return $best
}

proc hang_bank_clocks {offset} {
    global bank_clock_buffer
    set target [expr {[register_mean_arrival] - $offset}]
    set points [tree_points]
    set buffers {}
    foreach bank [bank_instances] {
        set name [$bank getName]
        lassign [pin_centre [$bank findITerm rclk]] x y
        set delay 18.0
        set tried {}
        set buffer ""
        set best ""
        for {set round 0} {$round < 8} {incr round} {
            set point [nearest_point $points $x $y $target $delay $tried]
            if {$point eq ""} break
            lassign $point net time px py
            lappend tried [$net getName]
            if {$buffer eq ""} {
                foreach pin {rclk wclk} {
                    [$bank findITerm $pin] connect $net
                }
                set box [$bank getBBox]
                set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -1.5 : 1.5}]
                set location [list [expr {[ord::dbu_to_microns $x] + $side}] [ord::dbu_to_microns $y]]
                set buffer [insert_buffer -buffer_cell $bank_clock_buffer \
                    -load_pins [list $name/rclk $name/wclk] \
                    -location $location -buffer_name bank_clock -net_name bank_clock]
                set input [[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm A]
            } else {
                $input disconnect
                $input connect $net
            }
            estimate_parasitics -placement
            set reached [arrival $name/rclk]
            set distance [ord::dbu_to_microns [expr {abs($px - $x) + abs($py - $y)}]]
            set delay [expr {$reached - $time - 0.1 * $distance}]
            if {$best eq "" || abs($reached - $target) < abs([lindex $best 1] - $target)} {
                set best [list $net $reached]
            }
            if {abs($reached - $target) <= 5.0} break
        }
        if {$best eq ""} {
            error "bank clocks: no tree point within reach of $name"
        }
        if {[$input getNet] ne [lindex $best 0]} {
            $input disconnect
            $input connect [lindex $best 0]
            estimate_parasitics -placement
        }
        lappend buffers [get_full_name $buffer]
        puts [format "bank clocks: %s at %.1f ps, %.1f ps from its target" $name \
            [arrival $name/rclk] [expr {[arrival $name/rclk] - $target}]]
    }
    set_dont_touch [get_cells $buffers]
    return $buffers
}

# each bank's offset against the mean of the top's flops, late arrivals at the slow
# corner and early ones at the fast corner
proc report_bank_offsets {} {
    foreach {kind corner} {max slow min fast} {
        set mean [register_mean_arrival $kind]
        set offsets {}
        foreach bank [bank_instances] {
            lappend offsets [expr {$mean - [arrival [$bank getName]/rclk $kind]}]
        }
        set offsets [lsort -real $offsets]
        puts [format "bank clocks, %s corner: flops at %.1f ps on average, banks ahead by %.1f to %.1f ps" \
            $corner $mean [lindex $offsets 0] [lindex $offsets end]]
    }
}
