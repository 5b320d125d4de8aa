VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vsb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 250000 ) ;
ROW ROW_0 asap7sc7p5t 432 540 N DO 5546 BY 1 STEP 54 0 ;
REGIONS 1 ;
    - hold_rows_1 ( 33048 80460 ) ( 37044 108270 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 16 ;
    - g_tile\[0\].u_tile vsb_tile + FIXED ( 17568 10496 ) N ;
    - g_tile\[1\].u_tile vsb_tile + FIXED ( 105504 10496 ) N ;
    - g_tile\[2\].u_tile vsb_tile + FIXED ( 181344 10496 ) N ;
    - g_tile\[3\].u_tile vsb_tile + FIXED ( 257232 10496 ) FS ;
    - g_tile\[4\].u_tile vsb_tile + FIXED ( 17568 128320 ) FS ;
    - g_tile\[5\].u_tile vsb_tile + FIXED ( 105456 128320 ) FS ;
    - g_tile\[6\].u_tile vsb_tile + FIXED ( 181344 128320 ) FS ;
    - g_tile\[7\].u_tile vsb_tile + FIXED ( 257232 128320 ) FS ;
    - g_bank\[0\].u_depth_bank.u_ram fakeregfile_64x64 + FIXED ( 37056 80448 ) N ;
    - g_bank\[0\].u_stream_bank.u_ram fakeregfile_128x64 + FIXED ( 41000 80448 ) N ;
    - u_stream_in.valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 90000 ) N ;
    - u_stream_in.ready$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3000 91080 ) N ;
    - u_cdc_fifo.u_core_state_sync.sample$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 290000 90000 ) N ;
    - u_input.valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 150000 90000 ) N ;
    - u_input.credit_next AND2x2_ASAP7_75t_R + PLACED ( 35000 90000 ) N ;
    - scan_buffer BUFx2_ASAP7_75t_R + PLACED ( 4000 92160 ) N ;
END COMPONENTS
PINS 13 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 200000 ) N ;
    - prim_valid + NET prim_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 300000 100000 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -20 ) ( 20 20 )
        + PLACED ( 300000 110000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 90000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 91000 ) N ;
    - tile_scan_out[0] + NET tile_scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 200000 0 ) N ;
    - tile_scan_out[8] + NET tile_scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 110000 0 ) N ;
    - tile_scan_out[16] + NET tile_scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 190000 0 ) N ;
    - tile_scan_out[24] + NET tile_scan_out[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 260000 0 ) N ;
    - tile_scan_out[32] + NET tile_scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 250000 ) N ;
    - tile_scan_out[40] + NET tile_scan_out[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 110000 250000 ) N ;
    - tile_scan_out[48] + NET tile_scan_out[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 190000 250000 ) N ;
    - tile_scan_out[56] + NET tile_scan_out[56] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 260000 250000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 25000 540 ) ( 25000 249460 ) ;
END SPECIALNETS
NETS 14 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_stream_in.valid$_DFF_P_ SI ) ;
    - chain_0_1 ( u_stream_in.valid$_DFF_P_ QN ) ( scan_buffer A ) ;
    - chain_0_2 ( scan_buffer Y ) ( u_cdc_fifo.u_core_state_sync.sample$_DFF_P_ SI ) ;
    - chain_0_3 ( u_cdc_fifo.u_core_state_sync.sample$_DFF_P_ QN ) ( PIN scan_out[0] ) ;
    - tile_scan_out[0] ( PIN tile_scan_out[0] ) ( g_tile\[0\].u_tile scan_out[0] ) ;
    - tile_scan_out[8] ( PIN tile_scan_out[8] ) ( g_tile\[1\].u_tile scan_out[0] ) ;
    - tile_scan_out[16] ( PIN tile_scan_out[16] ) ( g_tile\[2\].u_tile scan_out[0] ) ;
    - tile_scan_out[24] ( PIN tile_scan_out[24] ) ( g_tile\[3\].u_tile scan_out[0] ) ;
    - tile_scan_out[32] ( PIN tile_scan_out[32] ) ( g_tile\[4\].u_tile scan_out[0] ) ;
    - tile_scan_out[40] ( PIN tile_scan_out[40] ) ( g_tile\[5\].u_tile scan_out[0] ) ;
    - tile_scan_out[48] ( PIN tile_scan_out[48] ) ( g_tile\[6\].u_tile scan_out[0] ) ;
    - tile_scan_out[56] ( PIN tile_scan_out[56] ) ( g_tile\[7\].u_tile scan_out[0] ) ;
    - core_clk ( PIN core_clk ) ;
    - prim_valid ( PIN prim_valid ) ;
END NETS
END DESIGN
