rtl/vsb_pkg.sv
rtl/vsb_clock_gate.sv
rtl/vsb_sync.sv
rtl/vsb_reset_sync.sv
rtl/tile_prim_queue.sv
rtl/tile_walker.sv
rtl/tile_coverage.sv
rtl/tile_depth.sv
rtl/tile_stream.sv
rtl/vsb_tile.sv
rtl/vsb_depth_bank.sv
rtl/vsb_stream_bank.sv
rtl/top_mbist_collar.sv
rtl/top_mbist.sv
rtl/top_stream_in.sv
rtl/top_input.sv
rtl/top_compressor.sv
rtl/top_writer.sv
rtl/top_cdc_fifo.sv
rtl/top_axi_master.sv
rtl/vsb_top.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/cells/AO22x1_ASAP7_75t_R.sv
tb/cells/INVx1_ASAP7_75t_R.sv
model/macros/vsb_macro_fault_pkg.sv
model/macros/fakeregfile_64x64.sv
model/macros/fakeregfile_128x64.sv
model/vsb_model.sv
tb/vsb_axi_slave.sv
tb/vsb_top_tb.sv
