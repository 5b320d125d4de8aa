include = "signoff/vsb_tile_1150.limits.toml"
design = "build/1150/src/designs/vsb_tile.json"
patience = 2

# the 1.15 GHz grade's tile, from release 1.2's sources
[files]
synth = "build/1150/vsb_tile/synth.v"
def = "build/1150/vsb_tile/final.def"
gds = "build/1150/vsb_tile/final.gds"

# The grade takes the place of release 1.1's tile in the GPU floorplan, so its outline and
# pins are that tile's.
[frozen]
start = "build/vsb_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade is a drop-in for the 1.05 GHz grade's tile"

# modes
[[mode]]
name = "func"
sdc = ["constraints/vsb_tile.sdc"]
vars = { VSB_MODE = "func", VSB_GRADE = "1150" }

[[mode]]
name = "shift"
sdc = ["constraints/vsb_tile.sdc"]
vars = { VSB_MODE = "shift", VSB_GRADE = "1150" }

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout; functional mode holds scan_en and test_mode low"

# port budgets, from the bank and broadcast timing in the specification's tile budgets
[[timing.port]]
name = "depth_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "stream_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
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
