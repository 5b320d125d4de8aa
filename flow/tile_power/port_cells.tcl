# release 1.4's port cells, by port, as {instance master x y orientation}, from its DEF
proc old_port_cells {def_file} {
    set source [open $def_file]
    set text [read $source]
    close $source
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    set places {}
    foreach {- name master x y orientation} [regexp -all -inline -line \
            {^    - (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} [string range $text $start $end]] {
        dict set places $name [list $master $x $y $orientation]
    }
    set start [string first "\nNETS " $text]
    set end [string first "\nEND NETS" $text]
    set cells {}
    foreach net [regexp -all -inline {\n    - [^;]*;} [string range $text $start $end]] {
        if {![regexp {\( PIN (\S+) \)} $net -> port]} continue
        set members {}
        foreach {- instance pin} [regexp -all -inline {\( (\S+) (\S+) \)} $net] {
            if {$instance ne "PIN" && [dict exists $places $instance]} { lappend members $instance }
        }
        if {[llength $members] == 1} {
            set instance [lindex $members 0]
            dict set cells [string map {\\ {}} $port] [list $instance {*}[dict get $places $instance]]
        }
    }
    return $cells
}

# Each port whose net holds one cell gets release 1.4's master, place and orientation for
# that cell, and the cell and the port's net are kept from every later change, so that the
# top's drivers see release 1.4's pin loads and its loads release 1.4's drivers. Repair
# then buffers behind the port cell, never between it and the pin.
proc keep_port_cells {def_file} {
    set block [ord::get_db_block]
    set orientations {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
    set kept 0
    set changed 0
    set left {}
    dict for {port old} [old_port_cells $def_file] {
        lassign $old - master x y orientation
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "port cells: no port $port"
        }
        set members [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
        if {[llength $members] != 1} {
            lappend left $port
            continue
        }
        set inst [lindex $members 0]
        set new_master [[ord::get_db] findMaster $master]
        if {$new_master eq "NULL"} {
            error "port cells: no master $master"
        }
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 0
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster $new_master
            incr changed
        }
        $inst setOrient [dict get $orientations $orientation]
        $inst setLocation $x $y
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
        [$bterm getNet] setDoNotTouch 1
        incr kept
    }
    puts "port cells: $kept cells kept as release 1.4's, $changed of them resized; ports left as they are: [join $left {, }]"
}
