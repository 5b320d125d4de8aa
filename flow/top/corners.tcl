# slow and fast corners in one session, for setup and hold, with the banks' and the tile's views
set bank_masters {fakeregfile_64x64 fakeregfile_128x64}
define_corners SS FF
foreach corner {SS FF} {
    foreach vt $kit_vts {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_*.lib*]] 0]
        }
    }
    foreach bank $bank_masters {
        read_liberty -corner $corner [file join $platform lib NLDM $bank.lib]
    }
    read_liberty -corner $corner $tile_build/vsb_tile_$corner.lib
}

# layout constraints
proc read_layout_constraints {} {
    read_constraints constraints/vsb_top.sdc layout
    # scan_en is held low in func and mbist, and shift times its setup at the 10 ns clock,
    # so its setup at the core period binds in no mode. Its hold stays timed.
    set_false_path -setup -from [get_ports scan_en]
    # mbist_mode is held in every mode, 0 in func and shift and 1 in mbist, so its setup at
    # the core period binds nowhere. It is left free here only so that repair buffers it.
    set_false_path -setup -from [get_ports mbist_mode]
}
