include = ["signoff/vsb_top_1150.limits.toml", "signoff/vsb_top.sources.toml"]
name = "vsb_top_1150-eco"
design = "build/1150/eco/src/design.json"
patience = 4

# release 1.5: release 1.4's routed top of the 1.15 GHz grade with 16 bursts waiting for
# write responses, made in metal on its spare cells, against the patched sources
[files]
synth = "build/1150/eco/synth.v"
def = "build/1150/eco/final.def"
gds = "build/1150/eco/final.gds"

# what the ECO keeps
# The fix rewires spare cells that release 1.4 placed, so every cell keeps its place and
# size and the fill stays. The nets whose pins change are routed on M1 to M4 with V1 to
# V3, and every layer from V4 up is held.
[frozen]
start = "build/1150/vsb_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only ECO on the grade's tapeout base"

# the ECO's plan: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the nets whose pins change: the fifth bit's logic on the spare cells, its inputs from the
# count's registers, the take, the response handshake and the reset, and the old limit
# term, which is cut off
[[goal]]
figure = "nets_rerouted"
max = 27

# the small-primitive rate with records that start anywhere in a line and each write
# response 90 fabric cycles after its burst, the bound stated for the grade after the fix
[[goal]]
figure = "bench_prims_per_kcycle_response90"
min = 950

# modes
[[mode]]
name = "func"
sdc = ["constraints/vsb_top.sdc"]
vars = { VSB_MODE = "func", VSB_GRADE = "1150" }

[[mode]]
name = "mbist"
sdc = ["constraints/vsb_top.sdc"]
vars = { VSB_MODE = "mbist", VSB_GRADE = "1150" }

[[mode]]
name = "shift"
sdc = ["constraints/vsb_top.sdc"]
vars = { VSB_MODE = "shift", VSB_GRADE = "1150" }

# macros
[[macro]]
name = "fakeregfile_64x64"
model = ["build/1150/eco/src/model/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/1150/eco/src/model/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "vsb_tile"
lef = "build/1150/vsb_tile/vsb_tile.lef"
gds = "build/1150/vsb_tile/final.gds"
lib = { slow = "build/1150/vsb_tile/vsb_tile_SS.lib", typical = "build/1150/vsb_tile/vsb_tile_TT.lib", fast = "build/1150/vsb_tile/vsb_tile_FF.lib" }
report = "build/signoff/vsb_tile_1150/report.json"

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
from = ["u_core_reset_sync.released", "u_fabric_reset_sync.released"]
reason = "each side learns whether the other side is in reset, to clear the FIFO pointers only when both are"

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
