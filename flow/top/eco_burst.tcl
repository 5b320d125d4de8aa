source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl

source flow/top/corners.tcl
read_db $::env(START)
source flow/top/settings.tcl
set ::clock_tree_built 1
set_routing_layers -clock M4-M7
set block [ord::get_db_block]
report_placed_design

# the writer's registers by name, read without the netlist's escapes
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc writer_flops {pattern} {
    global block
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [plain_name $inst]]} {
            lappend flops $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $flops]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "eco: [$inst getName] has no output"
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    return $nets
}

proc loads {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend cells [$iterm getInst]
        }
    }
    return [lsort -unique $cells]
}

# the nearest place on a run of fill cells, within 6 um, that a cell of the given width
# fits; returns the row's orientation, the place and the fill cells that it covers
proc fill_place_near {x y width} {
    global block
    set reach [expr {6 * [$block getDbUnitsPerMicron]}]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set rows {}
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] fill_x fill_y
        if {abs($fill_x - $x) <= $reach && abs($fill_y - $y) <= $reach} {
            dict lappend rows $fill_y [list $fill_x [expr {$fill_x + [[$inst getMaster] getWidth]}] $inst]
        }
    }
    set best {}
    dict for {row fills} $rows {
        set runs {}
        foreach fill [lsort -integer -index 0 $fills] {
            lassign $fill fill_start fill_end inst
            if {[llength $runs] && [lindex $runs end 1] == $fill_start} {
                lset runs end 1 $fill_end
                lset runs end 2 [concat [lindex $runs end 2] [list $inst]]
            } else {
                lappend runs [list $fill_start $fill_end [list $inst]]
            }
        }
        foreach run $runs {
            lassign $run run_start run_end members
            if {$run_end - $run_start < $width} continue
            set place [expr {min(max($x, $run_start), $run_end - $width)}]
            set place [expr {$run_start + ($place - $run_start) / $site * $site}]
            set distance [expr {abs($place - $x) + abs($row - $y)}]
            if {[llength $best] && $distance >= [lindex $best 0]} continue
            set covered {}
            foreach member $members {
                lassign [$member getLocation] member_x
                if {$member_x < $place + $width && $member_x + [[$member getMaster] getWidth] > $place} {
                    lappend covered $member
                }
            }
            set best [list $distance [[lindex $covered 0] getOrient] $place $row $covered]
        }
    }
    require {[llength $best]} "no fill run of width $width near $x $y"
    return [lrange $best 1 end]
}

proc require {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error "eco: $message"
    }
}

# burst counter and line offset
set counter [writer_flops {u_writer.burst_count\[*}]
set line_offset [lrange [writer_flops {u_writer.page_beat\[*}] 0 2]
require {[llength $counter] == 4} "burst counter has [llength $counter] flops"
foreach flop $line_offset bit {0 1 2} {
    require {[string match "u_writer.page_beat\\\[$bit\\\]*" [plain_name $flop]]} "page_beat\[$bit\] not found"
}
set counter_nets [lmap flop $counter { output_net $flop }]
set offset_nets [lmap flop $line_offset { output_net $flop }]

# old burst end
# The sixteenth-beat decode is the one gate that reads all four counter bits. Its only
# load is the burst-end gate, whose output is low when a beat is pushed and ends a burst.
# Each of that gate's three OR groups holds the inverted push, and the first holds the
# inverted record end on its other inputs.
set decode {}
foreach cell [loads [lindex $counter_nets 0]] {
    set inputs [lsort -unique [dict values [input_nets $cell]]]
    if {$inputs eq [lsort -unique $counter_nets]} {
        lappend decode $cell
    }
}
require {[llength $decode] == 1} "[llength $decode] gates decode the burst counter's last value"
set decode [lindex $decode 0]
set decode_loads [loads [output_net $decode]]
require {[llength $decode_loads] == 1} "the counter decode drives [llength $decode_loads] gates"
set end_gate [lindex $decode_loads 0]
require {[string match OA332* [[$end_gate getMaster] getName]]} "burst-end gate is [[$end_gate getMaster] getName]"
set end_inputs [input_nets $end_gate]
set not_push [dict get $end_inputs A1]
require {[dict get $end_inputs B1] eq $not_push && [dict get $end_inputs C1] eq $not_push} "no common push term"
set not_last [dict get $end_inputs A2]
require {[dict get $end_inputs A3] eq $not_last} "no record-end term"
require {[dict get $end_inputs C2] eq [output_net $decode]} "counter decode not in the third group"
set not_end_push [output_net $end_gate]
puts "eco: counter decode [$decode getName] ([[$decode getMaster] getName])"
puts "eco: burst-end gate [$end_gate getName] ([[$end_gate getMaster] getName]), output [$not_end_push getName],\
    [llength [loads $not_end_push]] loads"
puts "eco: inverted push [$not_push getName], inverted record end [$not_last getName]"

# the record end comes from the compressor's register through buffers alone
set net $not_last
while {1} {
    set driver [$net getFirstOutput]
    require {$driver ne "NULL"} "inverted record end has no driver"
    set source [$driver getInst]
    if {[string match BUF* [[$source getMaster] getName]]} {
        set net [[$source findITerm A] getNet]
        continue
    }
    require {[string match {u_compressor.rec_last*} [plain_name $source]] && [[$driver getMTerm] getName] eq "QN"} \
        "inverted record end comes from [$source getName]"
    break
}

# the counter's top bit
# Synthesis took the counter's wrap from 15 to 0 as the burst end's work, since the old end
# came at 15, and set bit 3 as bit 3 or the carry into it. The patched burst end can leave
# 15 counting on, where bit 3 has to fall. Its gate takes the keep term on two inputs
# (A1, B1), bit 3 (B2), bit 2 (A2) and the carry from bits 0 and 1 (A3), each bit and the
# carry through an inverter.
proc inverter_input {net} {
    set driver [$net getFirstOutput]
    require {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]} \
        "[$net getName] is not inverted from another net"
    return [[[$driver getInst] findITerm A] getNet]
}

set top_bit_gate [[[[lindex $counter 3] findITerm D] getNet] getFirstOutput]
require {$top_bit_gate ne "NULL"} "burst_count\[3\] has no driver"
set top_bit_gate [$top_bit_gate getInst]
require {[string match AO32* [[$top_bit_gate getMaster] getName]]} "burst_count\[3\] is set by [[$top_bit_gate getMaster] getName]"
set top_bit_inputs [input_nets $top_bit_gate]
set keep [dict get $top_bit_inputs A1]
require {[dict get $top_bit_inputs B1] eq $keep} "no common keep term on bit 3"
require {[inverter_input [dict get $top_bit_inputs B2]] eq [lindex $counter_nets 3]} "bit 3 not on B2"
require {[inverter_input [dict get $top_bit_inputs A2]] eq [lindex $counter_nets 2]} "bit 2 not on A2"
set not_low_carry [inverter_input [dict get $top_bit_inputs A3]]
require {[lsearch [loads $not_low_carry] [lindex $counter 3]] < 0} "carry reads bit 3"
puts "eco: bit 3 gate [$top_bit_gate getName] ([[$top_bit_gate getMaster] getName]), keep [$keep getName],\
    inverted carry [$not_low_carry getName]"

# new burst end
# not_end_push = not_push | not_last & (not page_beat[0] | not page_beat[1] | not page_beat[2]),
# from the line offset's inverted outputs
set sites {}
foreach old [list $end_gate $decode] {
    lappend sites [list [$old getLocation] [$old getOrient]]
}
global_route -start_incremental
set touched [concat [list $not_push $not_last $not_end_push] $counter_nets $offset_nets]
foreach name [dict keys $end_inputs] {
    if {[dict get $end_inputs $name] ne [output_net $decode]} {
        lappend touched [dict get $end_inputs $name]
    }
}

set line_end_master [[ord::get_db] findMaster OR3x1_ASAP7_75t_R]
set end_master [[ord::get_db] findMaster AO21x2_ASAP7_75t_R]
set not_line_end [odb::dbNet_create $block u_writer.eco_not_line_end]
set line_end_gate [odb::dbInst_create $block $line_end_master u_writer.eco_line_end]
set new_end_gate [odb::dbInst_create $block $end_master u_writer.eco_burst_end]
foreach pin {A B C} net $offset_nets {
    [$line_end_gate findITerm $pin] connect $net
}
[$line_end_gate findITerm Y] connect $not_line_end
set decode_net [output_net $decode]
foreach old [list $end_gate $decode] {
    odb::dbInst_destroy $old
}
odb::dbNet_destroy $decode_net
[$new_end_gate findITerm A1] connect $not_last
[$new_end_gate findITerm A2] connect $not_line_end
[$new_end_gate findITerm B] connect $not_push
[$new_end_gate findITerm Y] connect $not_end_push
lappend touched $not_line_end

# bit 3 keeps counting only while bits 3 to 0 are not all about to carry:
# keep_top = keep & (not bit 3 | not bit 2 | not carry)
set top_keep_master [[ord::get_db] findMaster OA31x2_ASAP7_75t_R]
set top_keep [odb::dbNet_create $block u_writer.eco_keep_bit3]
set top_keep_gate [odb::dbInst_create $block $top_keep_master u_writer.eco_keep_top]
[$top_keep_gate findITerm A1] connect [lindex $counter_nets 3]
[$top_keep_gate findITerm A2] connect [lindex $counter_nets 2]
[$top_keep_gate findITerm A3] connect $not_low_carry
[$top_keep_gate findITerm B1] connect $keep
[$top_keep_gate findITerm Y] connect $top_keep
foreach pin {A1 B1} {
    [$top_bit_gate findITerm $pin] disconnect
    [$top_bit_gate findITerm $pin] connect $top_keep
}
lappend touched $keep $not_low_carry $top_keep
set touched [lsort -unique $touched]

# placement
# The new burst-end gates take the sites of the two they replace, so no other cell moves.
# Fill closes the rest of those sites.
foreach gate [list $new_end_gate $line_end_gate] site $sites {
    lassign $site location orient
    $gate setOrient $orient
    $gate setLocation {*}$location
    $gate setPlacementStatus PLACED
}
# The bit 3 gate goes on the nearest fill run that it fits, whose fill gives way.
lassign [$top_bit_gate getLocation] bit_x bit_y
lassign [fill_place_near $bit_x $bit_y [$top_keep_master getWidth]] orient run_x run_y fills
foreach fill $fills {
    odb::dbInst_destroy $fill
}
$top_keep_gate setOrient $orient
$top_keep_gate setLocation $run_x $run_y
$top_keep_gate setPlacementStatus PLACED
puts "eco: bit 3 gate at [expr {double($run_x) / 1000}] [expr {double($run_y) / 1000}] in place of [llength $fills] fill cells"
global_connect
filler_placement [concat {*}[lmap vt $kit_vts { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
check_placement -verbose

# routing
# The nets whose pins changed keep their wires. The incremental global route marks them,
# and the detailed router mends each one round its new and lost pins. With their wires
# removed first, the record end's net was laid anew over M6 and M7, which the sign-off
# holds as they were.
puts "eco: [llength $touched] nets with changed pins: [join [lmap net $touched { $net getName }] {, }]"
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build/route_drc.rpt -verbose 1 -droute_time_limit 600
report_placed_design

# layout and netlist
save_stage final
write_verilog $build/final.v
drt::check_drc -output_file $build/final_drc.rpt
set markers [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]

# parasitics and timing
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_layout_constraints
write_spef $build/final.spef
report_timing_summary
foreach gate [list $new_end_gate $line_end_gate $top_keep_gate] {
    report_checks -path_delay max -through [get_pins [$gate getName]/Y] -digits 1
    report_checks -path_delay min -through [get_pins [$gate getName]/Y] -digits 1
}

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
