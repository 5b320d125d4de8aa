set platform /opt/orfs/flow/platforms/asap7
set kit_vts {L R}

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
