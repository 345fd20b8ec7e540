source flow/views.tcl
read_def $::env(DEF)

# Cells, macros, pins and the M7 channels kept for the GPU, without the grid.
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M8 Layers/M9 Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.15 {*}$options $::env(PICTURE)
