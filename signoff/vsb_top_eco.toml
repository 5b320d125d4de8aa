include = ["signoff/vsb_top.limits.toml", "signoff/vsb_top.sources.toml"]
name = "vsb_top-eco"
design = "build/eco/src/design.json"
patience = 4

# release 1.2: release 1.1's routed top with the writer's bursts held to one 128-byte line,
# against the patched sources
[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# what the ECO keeps
# The burst-end gate and the counter's last-value decode are removed. Their two
# replacements take their sites, and the gate that lets bit 3 of the counter wrap takes
# fill sites beside the bit's own gate. The nets whose pins change are mended on M1 to
# M4, so every layer from V4 up is held.
[frozen]
start = "build/vsb_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["_30410_", "_30411_"]
reason = "the counter's last-value decode and the burst-end gate are the cells that the ECO replaces"

# the ECO's plan: two gates out and three in, nothing moved or resized, and only the
# fourteen nets whose pins change, the two new gates' nets and the decode's net, which goes
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 17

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
