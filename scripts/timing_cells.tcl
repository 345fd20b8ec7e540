lassign $argv netlist output
set kit_files [lrange $argv 2 end]

# CELLS IN THE NETLIST
# The kit ships Verilog for its RVT cells only. For a simulation with delays,
# every LVT or SLVT cell that the netlist uses gets a full copy of the RVT
# model under its own name, so that the SDF entry of the instance finds the
# specify block of the cell itself rather than that of a wrapped one.
set file [open $netlist]
set used {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9_]+)_ASAP7_75t_(L|SL)\s} $line -> cell vt]} {
    dict lappend used ${cell}_ASAP7_75t_R ${cell}_ASAP7_75t_$vt
  }
}
close $file

# KIT MODELS
set models {}
foreach kit_file $kit_files {
  set file [open $kit_file]
  set cell ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+(\w+)} $line -> cell]} {
      set body [list $line]
    } elseif {$cell ne ""} {
      lappend body $line
      if {[regexp {^\s*endmodule} $line]} {
        dict set models $cell [join $body \n]
        set cell ""
      }
    }
  }
  close $file
}

# COPIES
set out [open $output w]
set missing 0
set written 0
dict for {cell aliases} $used {
  if {![dict exists $models $cell]} {
    puts stderr "timing_cells: no model of $cell in the kit"
    incr missing
    continue
  }
  foreach alias [lsort -unique $aliases] {
    regsub {module\s+\w+} [dict get $models $cell] "module $alias" text
    puts $out "$text\n"
    incr written
  }
}
close $out
puts "timing_cells: $written LVT and SLVT cells copied from RVT models"
exit [expr {$missing > 0}]
