include = ["signoff/vsb_tile_1150.limits.toml", "signoff/vsb_tile_1150_power.limits.toml", "signoff/vsb_tile_1150_power.ports.toml"]
name = "vsb_tile_1150-power"
design = "build/1150/src/designs/vsb_tile.json"
patience = 2

# release 1.6: the 1.15 GHz grade's tile laid out again for power, from the grade's
# synthesis and release 1.4's global placement
[files]
synth = "build/1150/vsb_tile/synth.v"
def = "build/1150/power/vsb_tile/final.def"
gds = "build/1150/power/vsb_tile/final.gds"

# The tile drops in under release 1.5's top as built, so its outline and pins are release
# 1.4's tile's.
[frozen]
start = "build/1150/vsb_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in for release 1.4's tile under the unchanged top"

# modes
[[mode]]
name = "func"
sdc = ["constraints/vsb_tile_power.sdc"]
vars = { VSB_MODE = "func", VSB_GRADE = "1150" }

[[mode]]
name = "shift"
sdc = ["constraints/vsb_tile_power.sdc"]
vars = { VSB_MODE = "shift", VSB_GRADE = "1150" }

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; functional mode holds scan_en and test_mode low"

# port budgets
# Each pin is constrained from release 1.5's flat timing, and each family of pins has a
# window against the mean clock arrival, both in the generated files that the constraints
# and the include above read. These entries hold the pins that no flat path crosses, which
# keep release 1.4's shares.
# The clock pin's driver gives the tile's root buffer the slew that the top's last clock
# stage gives it.
[[timing.port]]
name = "core_clk"
driver = "INVx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# inputs without a load
[[allow]]
what = "unread_input"
names = ["bcast_data[65]", "bcast_data[66]", "bcast_data[67]", "bcast_data[68]", "bcast_data[69]",
         "bcast_data[129]", "bcast_data[130]", "bcast_data[131]", "bcast_data[132]", "bcast_data[133]",
         "bcast_data[193]", "bcast_data[194]", "bcast_data[195]", "bcast_data[196]", "bcast_data[197]"]
reason = "These are the lowest five bits of each edge's C. Coverage takes signs only at sub-block corners, 32 pixels apart, where A x + B y is a multiple of 32, so these bits never change a sign and synthesis removes them."

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "Nothing inside the tile reads test_mode, because the tile has no reset synchroniser or test multiplexer. The port keeps the tile's test controls the same as the top's."
