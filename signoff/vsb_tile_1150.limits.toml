# vsb_tile_1150: the hardened tile of the 1.15 GHz grade, placed eight times in vsb_top_1150
kind = "block"
kit = "asap7"

# planned tile size is 24,000 cells; this is a ceiling at twice that
cells = 48000

[timing]
max_delay_ns = 0.869

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.869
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
# 3% per rail at 1.25 x peak power at 1.15 GHz, of which 0.6% inside the tile;
# static drop scales with current, so 0.48% at the workload's own power
ir_drop_pct = 0.48

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# the outline of the 1.05 GHz grade's tile, 69.264 x 69.152 um, so that the grade is a drop-in
[[goal]]
figure = "die_area_um2"
max = 4790
