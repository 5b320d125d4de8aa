# openroad -exit flow/common/picture.tcl, with DEF, PICTURE and, at the top, LEFS in the environment (WIDTH in pixels, 1600 by default)
# Display options stay set from one picture to the next.
source flow/common/kit.tcl
read_kit_lef [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : {}}]
read_def $::env(DEF)

save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}] -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1600}] -display_option {Nets/Power true} -display_option {Nets/Ground true} -display_option {Instances/StdCells/* false} \
    [file rootname $::env(PICTURE)]_grid.png
