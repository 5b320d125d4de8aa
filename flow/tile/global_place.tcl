source flow/tile/setup.tcl
open_stage grid
source flow/tile/settings.tcl
read_constraints constraints/vsb_tile.sdc layout

global_placement -timing_driven -density 0.70
save_stage global_place
