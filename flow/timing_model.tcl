source flow/stage.tcl
load_stage 6_final
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# CONSTRAINTS
# Functional mode without the input drivers, which would add the clock port's
# driver to every arc of the model. One corner is loaded, so that the model
# gets this corner's clock-to-output and not the slow one.
read_spef $views/vsc_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/views.sdc
set_propagated_clock [all_clocks]

# The port loads set after the first read are timed only once the
# parasitics are read again.
read_spef $views/vsc_$corner.spef

# MODEL
write_timing_model -corner $corner -library_name vsc_$corner -cell_name vsc_top $views/vsc_$corner.lib
