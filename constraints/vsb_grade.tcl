# core clock period of each speed grade, in ps
# VSB_GRADE names the grade, and the 1.05 GHz grade is the default.
set core_periods {1050 952 1150 869}
set grade [expr {[info exists ::env(VSB_GRADE)] && $::env(VSB_GRADE) ne "" ? $::env(VSB_GRADE) : 1050}]
if {![dict exists $core_periods $grade]} {
    error "vsb_grade.tcl: VSB_GRADE is $grade, not one of [dict keys $core_periods]"
}
set core_grade_period [dict get $core_periods $grade]
