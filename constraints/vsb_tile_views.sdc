# The tile's Liberty views are written without port drivers, because the view would
# count the clock port's driver into every arc and the top would read hold 25 ps too good.
# Scan controls stay free so that the views carry the arcs of every top mode.
set ::timing_views 1
set ::env(VSB_MODE) layout
source constraints/vsb_tile.sdc
