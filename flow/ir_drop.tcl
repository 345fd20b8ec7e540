# Power at the typical corner alone, as the sign-off drop check takes it.
set ::env(VIEW_CORNER) typical
source flow/stage.tcl
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "3_place"}]
load_stage $stage
source flow/timing_setup.tcl
set block [ord::get_db_block]
set reports $flow_dir/reports
set shift [expr {[info exists ::env(BUMP_SHIFT)] ? $::env(BUMP_SHIFT) : 0.0}]
set tag $stage.shift[expr {int($shift)}]
if {[info exists ::env(IR_POWER_TABLE)] && $::env(IR_POWER_TABLE) ne ""} { append tag .workload }
if {[file exists $flow_dir/$stage.spef]} {
  read_spef $flow_dir/$stage.spef
}

# LAYER RESISTANCE
# The platform gives M8 and M9 none, which stops the analysis. Values per um
# of the minimum width, from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# POWER
# Sustained workload. With IR_POWER_TABLE, each instance draws what the
# sign-off power check found for it on the workload (its table of instances,
# Liberty power with the simulated activity); otherwise the inputs toggle at
# ir_input_activity of the clocks, an estimate. Each SRAM draws its Liberty
# power plus the estimated share of the specification, 1.5 mW a two-port and
# 1.0 mW a single-port, as the sign-off drop analysis counts them. With
# IR_SRAM_POWER=specification an SRAM draws the specification's figure alone.
set macro_power {fakeregfile_128x64 1.5e-3 fakeram7_128x64 1.0e-3 fakeram7_64x256 1.0e-3}
set sram_basis [expr {[info exists ::env(IR_SRAM_POWER)] ? $::env(IR_SRAM_POWER) : "liberty"}]
if {$sram_basis ni {liberty specification}} {
  puts "FAIL: IR_SRAM_POWER must be liberty or specification, not $sram_basis"
  exit 1
}
if {$sram_basis eq "specification"} { append tag .specsram }

# A table from another layout of the same netlist, or a stage before the clock
# tree and repair, misses some instances. IR_TABLE_MATCH=partial leaves those
# out and counts them, instead of failing.
set partial [expr {[info exists ::env(IR_TABLE_MATCH)] && $::env(IR_TABLE_MATCH) eq "partial"}]
set macro_total 0.0
set cells 0.0
if {[info exists ::env(IR_POWER_TABLE)] && $::env(IR_POWER_TABLE) ne ""} {
  set file [open $::env(IR_POWER_TABLE)]
  gets $file header
  if {[lrange [split $header \t] 0 5] ne {instance cell internal_w switching_w leakage_w total_w}} {
    puts "FAIL: $::env(IR_POWER_TABLE) has an unknown header: $header"
    exit 1
  }
  set rows 0
  set missing {}
  set missing_power 0.0
  set missing_drawing 0
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name master internal switching leakage total
    if {![string is double -strict $total]} {
      puts "FAIL: unparsed line in $::env(IR_POWER_TABLE): $line"
      exit 1
    }
    incr rows
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      lappend missing $name
      if {$total > 0} { incr missing_drawing }
      set missing_power [expr {$missing_power + $total}]
      continue
    }
    set listed([$inst getName]) 1
    if {[dict exists $macro_power $master]} {
      if {$sram_basis eq "specification"} {
        set total [dict get $macro_power $master]
      } else {
        set total [expr {$total + [dict get $macro_power $master]}]
      }
      set macro_total [expr {$macro_total + $total}]
    } else {
      set cells [expr {$cells + $total}]
    }
    if {$total > 0} { set_pdnsim_inst_power -inst [$inst getName] -power $total }
  }
  close $file
  set unlisted 0
  foreach inst [$block getInsts] {
    if {![info exists listed([$inst getName])] && ![[$inst getMaster] isFiller]} { incr unlisted }
  }
  if {[llength $missing] && !$partial} {
    puts "FAIL: [llength $missing] instances of the power table are not in $stage, such as [lindex $missing 0]"
    exit 1
  }
  puts "ir power table: $rows instances from $::env(IR_POWER_TABLE)"
  if {$partial} {
    puts [format "ir power table partial: %d of its instances not in %s, %d of them drawing %.2f mW, left out; %d instances of %s not in it, drawing nothing" \
      [llength $missing] $stage $missing_drawing [expr {1000 * $missing_power}] $unlisted $stage]
  }
} else {
  set_power_activity -input -activity $ir_input_activity
  set macro_liberty 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
      set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
      set power [dict get $macro_power $master]
      if {$sram_basis eq "liberty"} { set power [expr {$power + $liberty}] }
      set_pdnsim_inst_power -inst [$inst getName] -power $power
      set macro_liberty [expr {$macro_liberty + $liberty}]
      set macro_total [expr {$macro_total + $power}]
    }
  }
  report_power > $reports/ir.$tag.power.txt
  set cells [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] - $macro_liberty}]
}
puts [format "ir power: cells %.1f mW, SRAMs %.1f mW (%s)" [expr {1000 * $cells}] [expr {1000 * $macro_total}] \
  [expr {$sram_basis eq "liberty" ? "Liberty power and the specification's draw" : "the specification's draw alone"}]]

# SOURCES
# One source a bump, as wide as its pad, on the bump grid from the die origin.
# VDD and VSS alternate along rows and columns.
set die [$block getDieArea]
set die_x [expr {[$die xMax] / double([microns 1])}]
set die_y [expr {[$die yMax] / double([microns 1])}]
set supply 0.7
foreach net {VDD VSS} parity {0 1} volts [list $supply 0.0] {
  set file [open $reports/ir.$tag.$net.sources w]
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
  analyze_power_grid -net $net -vsrc $reports/ir.$tag.$net.sources -voltage_file $reports/ir.$tag.$net.voltage.csv
}

# WORST DROP
# From the voltage files just written. A limit is applied only where the make
# target gives one.
set failed 0
foreach net {VDD VSS} {
  set file [open $reports/ir.$tag.$net.voltage.csv]
  gets $file
  set worst -1.0
  set where {}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst ($x, $y)"
    }
  }
  close $file
  if {$worst < 0} {
    puts "FAIL: no voltages for $net in $reports/ir.$tag.$net.voltage.csv"
    exit 1
  }
  set percent [expr {100.0 * $worst / $supply}]
  puts [format "ir %s shift %.1f um: worst drop %.1f mV (%.2f%%) at %s" $net $shift [expr {1000 * $worst}] $percent $where]
  if {[info exists ::env(IR_LIMIT_PCT)] && $percent > $::env(IR_LIMIT_PCT)} {
    puts "FAIL: $net drop above $::env(IR_LIMIT_PCT)%"
    set failed 1
  }
}
exit $failed
