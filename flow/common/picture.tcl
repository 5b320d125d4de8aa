# openroad -exit flow/common/picture.tcl, with DEF and PICTURE in the environment
# Display options stay set from one picture to the next.
source flow/common/kit.tcl
read_kit_lef
read_def $::env(DEF)

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
save_image -width 1600 -display_option {Nets/Power true} -display_option {Nets/Ground true} -display_option {Instances/StdCells/* false} \
    [file rootname $::env(PICTURE)]_grid.png
