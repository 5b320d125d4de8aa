source flow/tile/setup.tcl
open_stage pins

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
save_stage taps
