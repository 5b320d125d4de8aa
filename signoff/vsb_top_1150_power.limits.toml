# release 1.6: release 1.5's top of the 1.15 GHz grade, unchanged, with the tile laid out again for power
kind = "block"
kit = "asap7"

# release 1.5's top drew 136.51 mW with tiles at 4.018 mW; with tiles at 3.70 mW it draws 134.0 mW
[[goal]]
figure = "power_mw"
max = 134.0

# the top's own layout stays as release 1.5 built it
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# release 1.5's response bound
[[goal]]
figure = "bench_prims_per_kcycle_response90"
min = 950
