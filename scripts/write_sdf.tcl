source flow/views.tcl
set corner $::env(VIEW_CORNER)
source flow/libraries.tcl

# LAYOUT
read_def $::env(DEF)
read_sdc constraints/drivers.sdc
read_sdc constraints/environment.sdc
read_spef $::env(SPEF)

# DELAYS
# No clock is defined, so every net, the clock trees included, is timed with
# the slews that its drivers give. Arcs that the timer's own paths leave
# unused get values too, since the simulation can take any of them.
write_sdf -corner $corner -divider / -digits 2 -compute_unused_arcs $::env(SDF_OUT)
puts "sdf: corner $corner, [llength [[ord::get_db_block] getInsts]] instances, $::env(SDF_OUT)"
