lassign $argv netlist output
set kit_files [lrange $argv 2 end]

# CELLS IN THE NETLIST
# The kit ships Verilog for its RVT cells only. Every LVT or SLVT cell that the
# netlist uses gets a module of its own name around the RVT cell of the same
# function, so the netlist is simulated unchanged.
set file [open $netlist]
set used {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9_]+)_ASAP7_75t_(L|SL)\s} $line -> cell vt]} {
    dict set used ${cell}_ASAP7_75t_$vt ${cell}_ASAP7_75t_R
  }
}
close $file

# PORTS OF THE KIT CELLS
set ports {}
foreach kit_file $kit_files {
  set file [open $kit_file]
  set cell ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+(\w+)} $line -> cell]} {
      dict set ports $cell {}
    } elseif {[regexp {^\s*endmodule} $line]} {
      set cell ""
    } elseif {$cell ne "" && [regexp {^\s*(input|output)\s+([^;]+);} $line -> direction names]} {
      foreach port [split $names ,] { dict set ports $cell [string trim $port] $direction }
    }
  }
  close $file
}

# ALIASES
set out [open $output w]
set missing 0
dict for {alias cell} $used {
  if {![dict exists $ports $cell]} {
    puts stderr "vt_cells: no model of $cell in the kit"
    incr missing
    continue
  }
  set pins [dict keys [dict get $ports $cell]]
  puts $out "module $alias ([join $pins {, }]);"
  dict for {pin direction} [dict get $ports $cell] { puts $out "  $direction $pin;" }
  puts $out "  $cell u_cell ([join [lmap pin $pins { format .%s(%s) $pin $pin }] {, }]);"
  puts $out "endmodule\n"
}
close $out
puts "vt_cells: [dict size $used] LVT and SLVT cells mapped to RVT models"
exit [expr {$missing > 0}]
