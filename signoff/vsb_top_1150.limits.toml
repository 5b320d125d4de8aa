# vsb_top_1150: the binner of the 1.15 GHz grade, with eight vsb_tile_1150 blocks and sixteen SRAM macros
kind = "block"
kit = "asap7"

# planned top logic is 17,000 cells; this is a ceiling at twice that
cells = 34000

[timing]
max_delay_ns = 0.869

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# primitive stream: the setup unit abuts
[[timing.port]]
name = "prim_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# AXI write master: the NoC is distant
[[timing.port]]
name = "axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# scan and test ports at the tester's shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# other ports on the core clock
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[limits]
# 3% per rail at 1.25 x peak power at 1.15 GHz, of which 2.4% in the top grid;
# static drop scales with current, so 1.92% at the workload's own power
ir_drop_pct = 1.92

[power]
# the specification's corner for every target
corner = "SS"
# No macro power is added to the banks. The kit's SRAM views already charge their power
# at the core clock, 5.78 mW a bank at 1.05 GHz, more than the 2 mW a macro that the
# specification assumes, and a configured macro power would only add to that.

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# throughput: one bin test a cycle in every tile
[[goal]]
figure = "bench_bin_tests_per_kcycle"
min = 1000

[[goal]]
figure = "bench_prims_per_kcycle"
min = 950

# the small-primitive rate with each write response 50 fabric cycles after its burst
[[goal]]
figure = "bench_prims_per_kcycle_response50"
min = 950

# the small-primitive rate with records that start anywhere in a line and each write
# response 44 fabric cycles after its burst, the bound stated for this grade
[[goal]]
figure = "bench_prims_per_kcycle_response44"
min = 950

# the outline of the 1.05 GHz grade, so that the grade is a drop-in:
# 350.784 x 219.240 um
[[goal]]
figure = "die_area_um2"
max = 76906
