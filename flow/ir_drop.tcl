source flow/stage.tcl
load_stage 3_place
source flow/timing_setup.tcl
set block [ord::get_db_block]
set reports $flow_dir/reports

# LAYER RESISTANCE
# The platform gives M8 and M9 none, which stops the analysis. Values per um
# of the minimum width, from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# POWER
# Sustained workload, estimated: inputs toggle a fifth of the clocks and the
# SRAMs draw their estimated share, 1.5 mW a two-port and 1.0 mW a single-port.
set_power_activity -input -activity 0.2
set macro_power {fakeregfile_128x64 1.5e-3 fakeram7_128x64 1.0e-3 fakeram7_64x256 1.0e-3}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
report_power > $reports/ir.power.txt

# SOURCES
# One source a bump, as wide as its pad, on the bump grid from the die origin.
# VDD and VSS alternate along rows and columns.
set die [$block getDieArea]
set die_x [expr {[$die xMax] / double([microns 1])}]
set die_y [expr {[$die yMax] / double([microns 1])}]
set shift [expr {[info exists ::env(BUMP_SHIFT)] ? $::env(BUMP_SHIFT) : 0.0}]
set supply 0.63
foreach net {VDD VSS} parity {0 1} volts [list $supply 0.0] {
  set file [open $reports/ir.$net.sources w]
  set column 0
  for {set x [expr {$bump_offset + $shift}]} {$x < $die_x} {set x [expr {$x + $bump_pitch}]} {
    set row 0
    for {set y [expr {$bump_offset + $shift}]} {$y < $die_y} {set y [expr {$y + $bump_pitch}]} {
      if {($row + $column) % 2 == $parity} { puts $file "$x, $y, $bump_pad, $volts" }
      incr row
    }
    incr column
  }
  close $file
}

# DROP
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $reports/ir.$net.sources -voltage_file $reports/ir.$net.voltage.csv
}
