# vsb_tile: the hardened tile, placed eight times in vsb_top
kind = "block"
kit = "asap7"

# planned tile size is 24,000 cells; this is a ceiling at twice that
cells = 48000

[timing]
max_delay_ns = 0.952

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[power]
# the specification's corner for every target
corner = "SS"

[limits]
# 3% per rail at 1.25 x peak power, of which 0.75% inside the tile;
# static drop scales with current, so 0.6% at the workload's own power
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at RTL freeze: 58% utilization, square within 10%, gives 69.264 x 69.152 um
[[goal]]
figure = "die_area_um2"
max = 4790
