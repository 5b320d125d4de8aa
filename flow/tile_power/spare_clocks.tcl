# A leaf is ungated when the path from its buffer back to the clock port passes buffers
# and inverters only.
proc clock_leaf_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
            }
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return [[$driver getInst] getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
}

proc is_register_clock {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    expr {[[$iterm getMTerm] getName] eq "CLK" && ([string match DFF* $master] || [string match SDF* $master])}
}

# ungated leaves as {net {x y} ...}, with the places of their registers
proc ungated_leaves {clock_port} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        if {[$net getSigType] ne "CLOCK"} continue
        set places {}
        foreach iterm [$net getITerms] {
            if {[is_register_clock $iterm]} { lappend places [[$iterm getInst] getLocation] }
        }
        if {![llength $places] || [clock_leaf_root $net] ne $clock_port} continue
        lappend leaves $net $places
    }
    return $leaves
}

# Each spare flop joins the ungated leaf with a register nearest to it, where the new
# wire is shortest.
proc join_spare_clocks {iterms {clock_port core_clk}} {
    set leaves [ungated_leaves $clock_port]
    if {![llength $leaves]} {
        error "spare clocks: no ungated leaf of $clock_port"
    }
    puts "spare clocks: [expr {[llength $leaves] / 2}] ungated leaves of $clock_port"
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set best ""
        set best_distance 0
        foreach {net places} $leaves {
            foreach place $places {
                lassign $place leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
        $iterm connect $best
        puts [format "spare clocks: %s on %s, %.2f um from its nearest register" \
            [[$iterm getInst] getName] [$best getName] [expr {$best_distance / double($micron)}]]
    }
}
