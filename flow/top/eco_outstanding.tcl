source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl

source flow/top/corners.tcl
read_db $::env(START)
source flow/top/settings.tcl
set ::clock_tree_built 1
set_routing_layers -clock M4-M7
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
report_placed_design

proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error "eco: $message"
    }
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc cell_of {inst} {
    regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "eco: [$inst getName] has no output"
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    require {$net ne "NULL"} "[$inst getName] $pin is open"
    return $net
}

proc driver {net} {
    set iterm [$net getFirstOutput]
    require {$iterm ne "NULL"} "[$net getName] has no driver"
    return [$iterm getInst]
}

proc loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

proc load_cells {net} {
    lsort -unique [lmap load [loads $net] { lindex $load 0 }]
}

# the net through buffers back to its source, with the inverters passed on the way
proc source_of {net} {
    set inverters 0
    while {1} {
        set iterm [$net getFirstOutput]
        if {$iterm eq "NULL"} {
            return [list $net $inverters]
        }
        set inst [$iterm getInst]
        switch -glob [cell_of $inst] {
            BUF* - HB* { }
            INV* { incr inverters }
            default { return [list $net $inverters] }
        }
        set net [pin_net $inst A]
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# count of bursts waiting for responses
set count {}
foreach bit {0 1 2 3} {
    set flop [$block findInst "u_axi_master.outstanding\\\[$bit\\\]\$_SDFF_PP0_"]
    require {$flop ne "NULL"} "no register u_axi_master.outstanding\[$bit\]"
    require {[[$flop findITerm QN] getNet] ne "NULL"} "outstanding\[$bit\] has no QN"
    lappend count $flop
}
set not_count [lmap flop $count { pin_net $flop QN }]
puts "eco: count registers [join [lmap flop $count { plain_name $flop }] {, }]"

# take
# The take is the address gate's enable. Synthesis merged the old limit term, count not 8,
# into the take's own gate as one OR group: bits 0 and 1 through a NAND of their inverted
# outputs, bit 2 through an inverter and bit 3's inverted output as it is.
set address_gate [$block findInst u_axi_master.u_address_gate.u_icg]
require {$address_gate ne "NULL"} "no address clock gate"
set take [pin_net $address_gate ENA]
set take_gate [driver $take]
require {[string match OA332* [cell_of $take_gate]]} "the take comes from [cell_of $take_gate]"
set low_pair [driver [pin_net $take_gate B1]]
require {[string match NAND2* [cell_of $low_pair]]} "take B1 comes from [cell_of $low_pair]"
require {[lsort [list [pin_net $low_pair A] [pin_net $low_pair B]]] eq [lsort [lrange $not_count 0 1]]} \
    "take B1 is not the NAND of bits 0 and 1"
set bit_two [driver [pin_net $take_gate B2]]
require {[string match INV* [cell_of $bit_two]] && [pin_net $bit_two A] eq [lindex $not_count 2]} "take B2 is not bit 2"
require {[pin_net $take_gate B3] eq [lindex $not_count 3]} "take B3 is not bit 3's inverted output"
set old_term [list [pin_net $take_gate B1] [pin_net $take_gate B2] [pin_net $take_gate B3]]
puts "eco: take [$take getName] from [$take_gate getName], old limit term on B1 to B3:\
    [join [lmap net $old_term { $net getName }] {, }]"

# The old term may reach registers only through the take. The decode of bits 0 and 1 has
# no other load, and bits 2 and 3 are the count's own bits, which the count's adder reads
# whatever the limit.
require {[load_cells [lindex $old_term 0]] eq [list $take_gate]} "the decode of bits 0 and 1 has other loads"
foreach net [lrange $old_term 1 2] bit {2 3} {
    foreach load [loads $net] {
        lassign $load inst pin
        if {$inst eq $take_gate} continue
        require {[string match FA* [cell_of $inst]] || [string match SDFH* [cell_of $inst]] && $pin eq "SI"} \
            "bit $bit reaches [$inst getName] $pin"
    }
}

# the take's inverse, read by the address register's next state
set not_take {}
foreach load [loads $take] {
    lassign $load inst pin
    if {[string match INV* [cell_of $inst]]} {
        lappend not_take [output_net $inst]
    }
}
require {[llength $not_take] == 1} "[llength $not_take] inverters on the take"
set not_take [lindex $not_take 0]

# response handshake
# It is the AND of axi_bvalid and of axi_bready before its port buffer, and the count's
# adder reads it and its inverse.
set bvalid [[$block findBTerm axi_bvalid] getNet]
set bready [[$block findBTerm axi_bready] getNet]
set response {}
foreach load [loads $bvalid] {
    lassign $load inst
    set candidates [expr {[string match BUF* [cell_of $inst]] ? [load_cells [output_net $inst]] : [list $inst]}]
    foreach gate $candidates {
        if {![string match AND2* [cell_of $gate]]} continue
        set sources [lmap pin {A B} { lindex [source_of [pin_net $gate $pin]] 0 }]
        if {[lindex [source_of $bready] 0] in $sources} {
            lappend response [output_net $gate]
        }
    }
}
require {[llength $response] == 1} "[llength $response] AND gates of axi_bvalid and axi_bready"
set response [lindex $response 0]
set not_response {}
foreach inst [load_cells $response] {
    if {[string match INV* [cell_of $inst]]} {
        lappend not_response [output_net $inst]
    }
}
require {[llength $not_response] == 1} "[llength $not_response] inverters on the response handshake"
set not_response [lindex $not_response 0]
set adder_reads 0
foreach net [list $response $not_response] {
    foreach inst [load_cells $net] {
        incr adder_reads [string match FA* [cell_of $inst]]
    }
}
require {$adder_reads >= 3} "the count's adder reads the response handshake $adder_reads times"
puts "eco: response handshake [$response getName], inverse [$not_response getName]"

# reset
# Bit 0's next state is a NOR of the reset and the adder's inverted sum, and the reset
# is the fabric reset synchroniser's output through an odd count of inverters.
set bit_zero_gate [driver [pin_net [lindex $count 0] D]]
require {[string match NOR2* [cell_of $bit_zero_gate]]} "bit 0 is set by [cell_of $bit_zero_gate]"
set reset {}
foreach pin {A B} {
    lassign [source_of [pin_net $bit_zero_gate $pin]] source inverters
    set origin [$source getFirstOutput]
    if {$origin ne "NULL" && [plain_name [$origin getInst]] eq "u_fabric_reset_sync.u_bypass" && $inverters % 2} {
        lappend reset [pin_net $bit_zero_gate $pin]
    }
}
require {[llength $reset] == 1} "no single active-high fabric reset on bit 0"
set reset [lindex $reset 0]
puts "eco: reset [$reset getName]"

# fabric islands
# The islands clocked by the fabric clock, nearest first to the count's registers.
lassign [centre [lindex $count 0]] count_x count_y
set islands {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_sdfh_0$} [$inst getName] -> island]} continue
    lassign [source_of [pin_net $inst CLK]] clock
    if {[$clock getName] ne "fabric_clk"} continue
    lassign [centre $inst] x y
    lappend islands [list $island [expr {hypot($x - $count_x, $y - $count_y) / $micron}]]
}
set islands [lsort -real -index 1 $islands]
require {[llength $islands] == 4} "[llength $islands] fabric islands"
puts "eco: fabric islands by distance: [join [lmap island $islands { format {%s %.1f um} {*}$island }] {, }]"

# the fifth bit on spare cells
# The nearest island gives the flop and the next state, the second nearest the decode of
# the count's low four bits. With q the spare flop's QN (the bit inverted), t the take and
# r the response handshake, t can be high only while q is, since q is the new limit term,
# so the bit's next state is
#   kept = r ? (q xor all_zero) inverted : not q      the state without a take
#   up   = not r and all_ones                         the state with a take
#   next = not reset and (t ? up : kept)
# which is the patched count's fifth bit for every value of every register. The decode's
# OAI22 and AOI22 serve as a NAND2 and a NOR2, their second inputs left on the island's ties.
# The response handshake is taken from its inverse at the count's adder, whose wire stays
# on M1 to M3, and turned back by the island's inverter: its own wire comes up on M5 from
# its AND gate 30 um south.
# cell: island, spare cell, output net, input pins and nets
lassign [lindex $islands 0] next_island
lassign [lindex $islands 1] decode_island
set flop [$block findInst ${next_island}_sdfh_0]
set q [pin_net $flop QN]
set mapping [list \
    low_ones      $decode_island nor2_0  {A not_count_0 B not_count_1} \
    high_ones     $decode_island nor2_1  {A not_count_2 B not_count_3} \
    not_all_ones  $decode_island oai22_0 {A1 low_ones B1 high_ones} \
    low_any       $decode_island nand2_0 {A not_count_0 B not_count_1} \
    high_any      $decode_island nand2_1 {A not_count_2 B not_count_3} \
    all_zero      $decode_island aoi22_0 {A1 low_any B1 high_any} \
    down_inverted $next_island   xor2_0  {A q B all_zero} \
    response      $next_island   inv_0   {A not_response} \
    kept          $next_island   aoi22_0 {A1 response A2 down_inverted B1 not_response B2 q} \
    up            $next_island   nor2_0  {A response B not_all_ones} \
    next_inverted $next_island   oai22_0 {A1 not_take A2 up B1 take B2 kept} \
    next          $next_island   nor2_1  {A reset B next_inverted}]

set nets [dict create q $q take $take not_take $not_take not_response $not_response reset $reset]
foreach net $not_count bit {0 1 2 3} {
    dict set nets not_count_$bit $net
}
set used [list [list $flop SDFHx1 "u_axi_master.outstanding\[4\]"]]
foreach {name island suffix pins} $mapping {
    set gate [$block findInst ${island}_$suffix]
    require {$gate ne "NULL"} "no spare cell ${island}_$suffix"
    require {[[$gate findITerm Y] getNet] eq "NULL"} "${island}_$suffix has a connected output"
    dict set nets $name [odb::dbNet_create $block u_axi_master.eco_outstanding_$name]
    lappend used [list $gate [cell_of $gate] $name]
}

# Spare gates and their tie nets are dont_touch, which the edit lifts and sets again. Each
# used input leaves its island's tie, and the flop's D leaves the low tie.
global_route -start_incremental
set touched [dict values $nets]
foreach {name island suffix pins} $mapping {
    set gate [$block findInst ${island}_$suffix]
    $gate setDoNotTouch 0
    foreach {pin input} $pins {
        set iterm [$gate findITerm $pin]
        set tie [$iterm getNet]
        require {$tie ne "NULL" && [$tie getName] in [list ${island}_lo ${island}_hi]} "${island}_$suffix $pin is not on its tie"
        $tie setDoNotTouch 0
        $iterm disconnect
        $iterm connect [dict get $nets $input]
        lappend touched $tie
    }
    [$gate findITerm Y] connect [dict get $nets $name]
    $gate setDoNotTouch 1
}
set flop_tie [pin_net $flop D]
require {[$flop_tie getName] eq "${next_island}_lo"} "[$flop getName] D is on [$flop_tie getName]"
$flop_tie setDoNotTouch 0
[$flop findITerm D] disconnect
[$flop findITerm D] connect [dict get $nets next]
lappend touched $flop_tie
foreach net $touched {
    if {[string match spare_*_lo [$net getName]] || [string match spare_*_hi [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# new limit term
# The take's OR group of the old term gets the spare flop's QN on all three inputs. The
# old term's decode keeps its place with its output open.
foreach pin {B1 B2 B3} {
    [$take_gate findITerm $pin] disconnect
    [$take_gate findITerm $pin] connect $q
}
lappend touched {*}$old_term
set touched [lsort -unique $touched]
puts "eco: [llength $touched] nets with changed pins: [join [lsort [lmap net $touched { $net getName }]] {, }]"

# the ECO's own list of the spare cells that it took
set list_file [open $build/spares_used.txt w]
puts $list_file "# generated by flow/top/eco_outstanding.tcl: spare cells that the fix takes, with the net or register each gives"
foreach entry $used {
    lassign $entry inst cell use
    puts $list_file "[$inst getName] $cell $use"
}
close $list_file

# global route
# New wires keep to M2 to M4, so that V4 and every layer above stay as they were. The
# session's end removes the wires of every net whose pins changed. The nets that only
# gain a load keep theirs, detached over the route and attached again, and the detailed
# router adds each one's branch.
set gaining [list {*}[lrange $not_count 0 2] $take $not_take $not_response $reset $q]
set kept {}
foreach net $gaining {
    set wire [$net getWire]
    require {$wire ne "NULL"} "[$net getName] has no wire"
    $wire detach
    lappend kept $net $wire
}
set_routing_layers -signal M2-M4
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
foreach {net wire} $kept {
    require {[$net getWire] eq "NULL"} "[$net getName] was given a wire"
    $wire attach $net
}

# timing on the global routes
read_layout_constraints
estimate_parasitics -global_routing
set flop_pin [get_pins [$flop getName]/D]
report_checks -path_delay max -from [get_ports axi_awready] -to $flop_pin -format full_clock_expanded -digits 1
report_checks -path_delay max -from [get_ports axi_bvalid] -to $flop_pin -format full_clock_expanded -digits 1
report_checks -path_delay min -to $flop_pin -digits 1
report_checks -path_delay max -through [get_pins [$take_gate getName]/Y] -group_path_count 8 -endpoint_path_count 1 -digits 1
report_worst_slack -max
report_worst_slack -min

# detailed route
# The changed nets keep to M2 to M4, with ways into pins on M1. Every other net is
# dont_touch while the router runs, so that none of their wires moves to make way.
set_routing_layers -signal M2-M7
hold_net_layers M2-M4 [get_nets [lmap net $touched { $net getName }]]
set frozen {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && $net ni $touched && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend frozen $net
    }
}
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build/route_drc.rpt -verbose 1 -droute_time_limit 600
foreach net $frozen {
    $net setDoNotTouch 0
}
report_placed_design

# layout and netlist
save_stage final
write_verilog $build/final.v
drt::check_drc -output_file $build/final_drc.rpt
set markers [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]

# parasitics and timing
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
report_timing_summary
report_checks -path_delay max -from [get_ports axi_awready] -to $flop_pin -format full_clock_expanded -digits 1
report_checks -path_delay max -from [get_ports axi_bvalid] -to $flop_pin -format full_clock_expanded -digits 1
report_checks -path_delay min -to $flop_pin -digits 1
report_checks -path_delay max -through [get_pins [$take_gate getName]/Y] -group_path_count 8 -endpoint_path_count 1 -digits 1

# stream
exec klayout -zz -r flow/common/stream.py \
    -rd top=vsb_top \
    -rd def_file=$build/final.def \
    -rd gds_file=$build/final.gds \
    -rd technology=$platform/KLayout/asap7.lyt \
    -rd lef_files=[join [list $platform/lef/asap7_tech_1x_201209.lef \
        {*}[lmap vt $kit_vts { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }] \
        {*}[lmap bank $bank_masters { file join $platform lef $bank.lef }] [file normalize $tile_build/vsb_tile.lef]]] \
    -rd cell_gds=[join [concat [lmap vt $kit_vts { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }] \
        $tile_build/final.gds]] \
    -rd black_boxes=$bank_masters \
    >@ stdout 2>@ stderr

# final checks
foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals
}
set antennas [check_antennas]
if {$antennas} {
    error "eco: $antennas nets break the antenna rules"
}
if {$markers} {
    error "eco: $markers routing markers, see $build/final_drc.rpt"
}
