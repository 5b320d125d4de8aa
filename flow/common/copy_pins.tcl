# Gives every signal port the pin shape that it has in another layout's DEF, so that a
# build can keep an earlier layout's pins exactly. Supply pins are left to the grid.
proc copy_pins {def_file} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set channel [open $def_file]
    set text [read $channel]
    close $channel
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units]} {
        error "copy_pins: $def_file has no UNITS line"
    }
    set scale [expr {[$block getDbUnitsPerMicron] / double($def_units)}]
    set first [string first "\nPINS " $text]
    set last [string first "\nEND PINS" $text]
    if {$first < 0 || $last < 0} {
        error "copy_pins: $def_file has no PINS section"
    }

    set copied 0
    foreach pin [regexp -all -inline {\- \S+ \+ NET [^;]*;} [string range $text $first $last]] {
        regexp {^\- (\S+)} $pin -> name
        if {[regexp {USE (POWER|GROUND)} $pin]} {
            continue
        }
        set shapes [regexp -all -inline {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $pin]
        if {[llength $shapes] != 6 || ![regexp {PLACED \( (-?\d+) (-?\d+) \) N } $pin -> x y]} {
            error "copy_pins: $name in $def_file is not one placed shape facing north"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "copy_pins: $name of $def_file is not a port here"
        }
        lassign $shapes -> layer left bottom right top
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] \
            [expr {round(($x + $left) * $scale)}] [expr {round(($y + $bottom) * $scale)}] \
            [expr {round(($x + $right) * $scale)}] [expr {round(($y + $top) * $scale)}]
        $bpin setPlacementStatus PLACED
        incr copied
    }

    # every signal port must have found its pin
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$bterm getBPins]] == 0} {
            error "copy_pins: [$bterm getName] has no pin in $def_file"
        }
    }
    puts "copy_pins: $copied pins from $def_file"
}
