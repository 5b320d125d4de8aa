# Timing views of the top are written without port drivers, like the tile's, so that no
# arc counts the clock port's driver. Scan and memory test controls stay free.
set ::timing_views 1
set ::env(VSB_MODE) layout
source constraints/vsb_top.sdc
