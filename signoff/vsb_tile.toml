include = "signoff/vsb_tile.limits.toml"
design = "designs/vsb_tile.json"
patience = 2

[files]
synth = "build/vsb_tile/synth.v"
def = "build/vsb_tile/final.def"
gds = "build/vsb_tile/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/vsb_tile.sdc"]
vars = { VSB_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/vsb_tile.sdc"]
vars = { VSB_MODE = "shift" }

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
