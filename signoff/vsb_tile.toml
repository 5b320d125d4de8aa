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
