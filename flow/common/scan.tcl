# Flops are swapped and stitched by odb calls, because the router has no scan commands of
# its own and OpenROAD's fail on this kit. SDFH has two pins more than DFFHQN, so each flop
# is made anew under its old name.

proc scan_twin {master} {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        return ""
    }
    return [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
}

# every DFFHQN becomes the SDFH of the same drive and Vt, with SE on the port scan_en
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq ""} continue
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $pins {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        incr count
    }
    return $count
}

# the port or register output at the root of the flop's clock, through clock gates and buffers
proc scan_clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} {
            return [$net getName]
        }
        set net [$input getNet]
    }
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops are cut into vertical slices of equal count, one chain each, in the order of
# the scan ports along the edge. A chain runs away from the edge on the slice's west
# half and comes back on its east half, so it starts and ends near its ports.
proc order_scan_chains {flops count ports_edge} {
    set placed {}
    foreach inst $flops {
        lassign [scan_center $inst] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set total [llength $placed]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set slice [lrange $placed $first $last]
        set middle [expr {[llength $slice] / 2}]
        set outward [expr {$ports_edge eq "south" ? "-increasing" : "-decreasing"}]
        set inward [expr {$ports_edge eq "south" ? "-decreasing" : "-increasing"}]
        set west [lsort -integer $outward -index 2 [lrange $slice 0 [expr {$middle - 1}]]]
        set east [lsort -integer $inward -index 2 [lrange $slice $middle end]]
        lappend chains [lmap item [concat $west $east] { lindex $item 0 }]
    }
    return $chains
}

# A chain that ended on a synchroniser's first stage would lead that stage to a port, which
# the crossing check refuses, so such an end trades places with the flop before it.
proc scan_chain_end {chain avoid} {
    set last [lindex $chain end]
    if {$avoid eq "" || ![string match $avoid [$last getName]]} {
        return $chain
    }
    for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
        set other [lindex $chain $index]
        if {![string match $avoid [$other getName]]} {
            set chain [lreplace $chain $index $index $last]
            return [lreplace $chain end end $other]
        }
    }
    error "scan chain has no flop outside $avoid to end on"
}

proc scan_output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# The scan output port is tied low until stitching. Its tie and buffer go with the old net.
proc drive_scan_port {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm connect $net
    if {$old eq "NULL"} return
    set cells {}
    foreach iterm [$old getITerms] {
        lappend cells [$iterm getInst]
    }
    odb::dbNet_destroy $old
    while {[llength $cells]} {
        set next {}
        foreach cell $cells {
            set used 0
            foreach iterm [$cell getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {$used} continue
            foreach iterm [$cell getITerms] {
                set input [$iterm getNet]
                if {[$iterm isInputSignal] && $input ne "NULL"} {
                    $iterm disconnect
                    if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
                        lappend next [[lindex [$input getITerms] 0] getInst]
                        odb::dbNet_destroy $input
                    }
                }
            }
            odb::dbInst_destroy $cell
        }
        set cells $next
    }
}

# Links one chain from its input port to its output port. Where the clock root changes
# between two flops, a lockup latch on the first flop's clock holds the bit for half a cycle.
proc connect_scan_chain {chain input output {lockup ""}} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm $input] getNet]
    set previous_flop ""
    set latches 0
    foreach inst $chain {
        if {$previous_flop ne "" && $lockup ne ""
            && [scan_clock_root $previous_flop] ne [scan_clock_root $inst]} {
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup] "[$previous_flop getName]_lockup"]
            [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [scan_output_net $latch Q]
            incr latches
        }
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $inst QN]
        set previous_flop $inst
    }
    drive_scan_port $output $previous
    return $latches
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# The next link of a chain is the SI pin or lockup latch that the net reaches through
# buffers and inverters, which repair may have put on it, or else an output port. A flop
# that also drives a port of its own still links on to its SI.
proc scan_next_link {net} {
    set nets [list $net]
    set port ""
    for {set level 0} {$level < 64 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {$port eq "" && [$bterm getIoType] eq "OUTPUT"} {
                    set port $bterm
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SI"} {
                    return [list flop $inst]
                } elseif {$pin eq "D" && [string match DLL* $master]} {
                    return [list latch $inst]
                } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                }
            }
        }
        set nets $next
    }
    if {$port ne ""} {
        return [list port $port]
    }
    return {}
}

# flops of the chain that starts at this input port, and the port where it ends
proc trace_scan_chain {input} {
    set net [[[ord::get_db_block] findBTerm $input] getNet]
    set flops {}
    while {1} {
        lassign [scan_next_link $net] kind object
        if {$kind eq "port"} {
            return [list $flops [$object getName]]
        } elseif {$kind eq "flop"} {
            lappend flops $object
            set net [[$object findITerm QN] getNet]
        } elseif {$kind eq "latch"} {
            set net [[$object findITerm Q] getNet]
        } else {
            return [list $flops ""]
        }
    }
}
