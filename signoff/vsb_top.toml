include = "signoff/vsb_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/vsb_top/synth.v"
def = "build/vsb_top/final.def"
gds = "build/vsb_top/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/vsb_top.sdc"]
vars = { VSB_MODE = "func" }

[[mode]]
name = "mbist"
sdc = ["constraints/vsb_top.sdc"]
vars = { VSB_MODE = "mbist" }

[[mode]]
name = "shift"
sdc = ["constraints/vsb_top.sdc"]
vars = { VSB_MODE = "shift" }

# macros
[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "vsb_tile"
lef = "build/vsb_tile/vsb_tile.lef"
gds = "build/vsb_tile/final.gds"
lib = { slow = "build/vsb_tile/vsb_tile_SS.lib", typical = "build/vsb_tile/vsb_tile_TT.lib", fast = "build/vsb_tile/vsb_tile_FF.lib" }
report = "build/signoff/vsb_tile/report.json"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "tile_scan_in*", "tile_scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in layout; functional mode holds scan_en and test_mode low"

# constant outputs
[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awsize", "axi_awburst", "axi_wstrb"]
reason = "every burst has ID 0, full 16-byte beats and INCR addressing, as the interface states"
