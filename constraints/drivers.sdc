# DRIVERS
# Left out of the timing views, whose arcs would otherwise carry the driver
# of the clock port.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
