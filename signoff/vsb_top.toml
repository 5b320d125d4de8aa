include = ["signoff/vsb_top.limits.toml", "signoff/vsb_top.sources.toml"]
design = "build/top_src/design.json"
patience = 4

# release 1.7: the top laid out again on release 1.1's tile, from the sources with release
# 1.2's burst-end patch and the write-order and reset patches

[files]
synth = "build/vsb_top/synth.v"
def = "build/vsb_top/final.def"
gds = "build/vsb_top/final.gds"

# the small-primitive rate with each write response 50 fabric cycles after its burst
[[goal]]
figure = "bench_prims_per_kcycle_response50"
min = 1000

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

# clock-domain crossings, all inside the CDC FIFO
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func", "mbist"]
reason = "each raw reset reaches only its own reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_fifo.header_write_gray*", "u_cdc_fifo.header_done_gray*"]
reason = "Gray header pointers of the CDC FIFO; each moves by one a burst, so one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["core_edge_n", "fabric_edge_n"]
reason = "each side learns whether the other side is in reset, to clear the FIFO pointers only when both are; the copies of the synchronisers' outputs are registers of their own clocks"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_fifo.g_beat*", "u_cdc_fifo.g_header*"]
reason = "FIFO words written in the core domain and read in the fabric domain only behind the synchronised header write pointer"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "bursts start on 16-byte beats and hold at most 8 beats, so the low four address bits and the high four length bits are zero"

[[allow]]
what = "unread_input"
names = ["axi_bid", "prim_data[248]", "prim_data[249]", "prim_data[250]", "prim_data[251]", "prim_data[252]"]
reason = "every burst has ID 0, so the response ID is ignored, and packet bits 252 to 248 are reserved and ignored, as the interface states"

# lockup latches
[[allow]]
what = "latch"
names = ["*_lockup"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock domain to the other"
