source flow/stage.tcl
load_stage 1_2_macros

source flow/pin_constraints.tcl
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

save_stage 1_3_pins
