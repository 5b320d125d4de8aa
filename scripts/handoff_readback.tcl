proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

# the kit's cells and the level's blocks at the slow and fast corners
suppress_msg 1212
source flow/common/kit.tcl
define_corners SS FF
foreach corner {SS FF} {
    foreach vt $kit_vts {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${corner}_*.lib*]] 0]
        }
    }
    foreach library [expr {[info exists ::env(LIBRARIES_$corner)] ? $::env(LIBRARIES_$corner) : ""}] {
        read_liberty -corner $corner $library
    }
}
read_verilog [setting NETLIST]
link_design [setting LEVEL]
read_spef [setting SPEF]

# the constraints alone, in a session that has never seen the sign-off helper
set sdc [setting SDC]
puts "sdc reading $sdc"
read_sdc $sdc
puts "sdc read"

with_output_to_variable setup {report_worst_slack -max -digits 1}
with_output_to_variable hold {report_worst_slack -min -digits 1}
puts "figure [string trim $setup], [string trim $hold]"
