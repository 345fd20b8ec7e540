source flow/stage.tcl
load_stage 1_4_reserve

# TAPS
# Rows are cut around each macro by its halo, and every row piece gets end caps
# and taps no more than 25 um apart.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_1_taps
