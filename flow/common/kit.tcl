set platform /opt/orfs/flow/platforms/asap7
source tools/layout_hooks.tcl

# threshold voltages
# The 1.15 GHz grade may also use SLVT, within the specification's 28% share of cells.
set grade [expr {[info exists ::env(VSB_GRADE)] && $::env(VSB_GRADE) ne "" ? $::env(VSB_GRADE) : 1050}]
if {$grade eq "1150"} {
    set kit_vts {L R SL}
} else {
    set kit_vts {L R}
}

# the routed tile that the top places
set tile_build [expr {[info exists ::env(TILE_BUILD)] ? $::env(TILE_BUILD) : "build/vsb_tile"}]

# The kit's fractional-drive cells crowd the pin tracks. Flops keep to DFFHQN and its
# SDFH twin. Latches and clock gates come only from the wrappers and the scan script.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

proc read_kit_lef {{macros {}}} {
    global platform kit_vts
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $kit_vts {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $macro
    }
}

# corner is SS, FF or TT
proc read_kit_liberty {corner {macros {}}} {
    global platform kit_vts
    foreach vt $kit_vts {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_*.lib*]] 0]
        }
    }
    foreach macro $macros {
        read_liberty $macro
    }
}

proc set_kit_rc {} {
    global platform
    source $platform/setRC.tcl
}

proc set_kit_dont_use {} {
    global kit_dont_use
    set_dont_use $kit_dont_use
}

# Hold repair may use the kit's delay cells, which the fractional-drive ban above bars
# from every other step: one gives up to three times a buffer's delay for its area.
set kit_delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}
proc repair_hold {margin} {
    global kit_delay_cells
    unset_dont_use $kit_delay_cells
    repair_hold_ends $margin
    set_dont_use $kit_delay_cells
}
