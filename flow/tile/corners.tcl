# slow and fast corners in one session, for setup and hold
define_corners SS FF
foreach corner {SS FF} {
    foreach vt $kit_vts {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_*.lib*]] 0]
        }
    }
}
