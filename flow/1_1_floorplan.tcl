source flow/stage.tcl
source flow/views.tcl
read_verilog $::env(NETLIST)
link_design vsc_top
set block [ord::get_db_block]

# CORE SIZE
# Flops are counted at the area of the scan flops that replace them after the
# floorplan, so that the placed design starts at the planned utilization.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge size vt]} {
    set master [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double([microns 1])**2}]
}
set core_area [expr {$cell_area / $core_utilization}]
set core_height [expr {$macro_grid_y * round(sqrt($core_area / $aspect_ratio) / $macro_grid_y)}]
set core_width [expr {$site_width * round($aspect_ratio * $core_height / $site_width)}]

# The die never grows past the specification's outline: a netlist too large
# for it at 62% starts above 62%.
while {($core_width + 2 * $core_margin) * ($core_height + 2 * $core_margin) > $die_area_limit} {
  set core_height [expr {$core_height - $macro_grid_y}]
  set core_width [expr {$site_width * round($aspect_ratio * $core_height / $site_width)}]
}
puts [format "floorplan: cells and macros %.0f um2, core %.3f x %.3f um, %.1f%% at the start" $cell_area $core_width $core_height \
  [expr {100 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

save_stage 1_1_floorplan
