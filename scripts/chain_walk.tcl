source flow/clock_root.tcl

proc master_of {inst} { [$inst getMaster] getName }
proc name_of {inst} { string map {\\ {}} [$inst getName] }
proc is_scan_flop {inst} { string match SDF* [master_of $inst] }
proc is_latch {inst} { regexp {^D[HL]Lx} [master_of $inst] }
proc is_sequential {inst} { expr {[regexp {^(SDF|DFF|DLL|DHL|ICG)} [master_of $inst]] || [[$inst getMaster] isBlock]} }

# Inversion of a buffer, delay cell or inverter, -1 for any other cell
proc link_inversion {inst} {
  if {[regexp {^(BUF|HB)} [master_of $inst]]} { return 0 }
  if {[regexp {^(INV|CKINV)} [master_of $inst]]} { return 1 }
  return -1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Shift pins of a chain element: SI and QN of a scan flop, D and Q of a latch
proc scan_in_pin {inst} { $inst findITerm [expr {[is_latch $inst] ? "D" : "SI"}] }
proc scan_out_pin {inst} { $inst findITerm [expr {[is_latch $inst] ? "Q" : "QN"}] }

# SCAN LOADS
# Elements whose shift input a net reaches through link cells, each with the
# inverters on the way.
proc scan_loads {net {inversions 0}} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {([is_scan_flop $inst] && $pin eq "SI") || ([is_latch $inst] && $pin eq "D")} {
      lappend found [list $inst $inversions]
    } elseif {[set invert [link_inversion $inst]] >= 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set found [concat $found [scan_loads [$output getNet] [expr {$inversions + $invert}]]]
        }
      }
    }
  }
  return $found
}

# The cell that drives a net before link cells, with the inverters passed
proc scan_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return [list "" $inversions] }
    set inst [$driver getInst]
    set invert [link_inversion $inst]
    if {$invert < 0} { return [list $inst $inversions] }
    incr inversions $invert
    set net [[$inst findITerm A] getNet]
  }
  return [list "" $inversions]
}

# COMBINATIONAL CONE
# Input ports and sequential cells behind a net. The codec is a few gates
# deep, so the depth limit only stops a walk into functional logic.
proc cone {net {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 24} { return $found }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend found [$bterm getName] }
  }
  set driver [driver_of $net]
  if {$driver eq ""} { return $found }
  set inst [$driver getInst]
  if {[is_sequential $inst]} { return [concat $found [list [name_of $inst]]] }
  # A hold delay chain in front of the codec is many cells long, so buffers
  # and inverters do not count towards the depth.
  set next [expr {[link_inversion $inst] < 0 ? $depth + 1 : $depth}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set found [concat $found [cone [$iterm getNet] $next]] }
  }
  return [lsort -unique $found]
}

proc thousands {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

# CODEC
# Spreader row of chain 8j + i: the odd subsets of the four scan inputs.
set spreader_rows {{0} {1} {2} {3} {0 1 2} {0 1 3} {0 2 3} {1 2 3}}

proc spreader_inputs {chain} {
  lmap input [lindex $::spreader_rows [expr {$chain % 8}]] { string cat "scan_in\[" $input "\]" }
}

# Scan ports that the head of a chain sees in either shift mode
proc head_ports {chain} {
  set ports [spreader_inputs $chain]
  if {$chain % 8 == 0} { lappend ports "scan_in\[[expr {$chain / 8}]\]" }
  lsort -unique $ports
}
