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
