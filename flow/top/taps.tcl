source flow/top/setup.tcl
open_stage pins

# Rows come within a micron of the banks' pin edges, where the hold buffers go.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 0.54
save_stage taps
