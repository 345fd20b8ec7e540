source flow/stage.tcl
load_stage 6_final
set views $::env(VIEWS_DIR)
set mode $::env(MODE)

# PARASITICS
# Both sign-off corners are loaded, so that the register that port delays
# refer to lies near the mean clock arrival at each of them.
foreach corner {slow fast} {
  read_spef -corner $corner $views/vsc_$corner.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set written $views/vsc_$mode.sdc.written
write_sdc $written

# The timer names the slow library in every set_driving_cell, which another
# corner's libraries do not contain. The option is dropped, so that the cell
# is found at any corner, and the units are stated for readers whose default
# is not the kit's.
set file [open $written]
set text [read $file]
close $file
file delete $written
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
if {![regsub -line {^current_design .*$} $text "&\nset_units -time ps -capacitance fF" text]} {
  error "view_constraints: no current_design line in the written constraints"
}
set file [open $views/vsc_$mode.sdc w]
puts -nonewline $file $text
close $file
