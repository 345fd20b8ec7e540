source flow/clock_root.tcl

proc is_scan_flop {inst} { string match SDF* [[$inst getMaster] getName] }
proc is_lockup {inst} { string match scan_lockup_* [$inst getName] }

proc is_buffer {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }

# The next scan element on a net, through buffers and inverters: an SI
# pin, or the D pin of a lockup latch.
proc scan_loads {net} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {([is_scan_flop $inst] && $pin eq "SI") || ([is_lockup $inst] && $pin eq "D")} { lappend found $iterm }
    if {[is_buffer $inst] && [$iterm isInputSignal]} {
      set found [concat $found [scan_loads [[$inst findITerm Y] getNet]]]
    }
  }
  return $found
}

# The driver of a net, before buffers and inverters.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[is_buffer [$iterm getInst]]} { return [net_driver [[[$iterm getInst] findITerm A] getNet]] }
    return $iterm
  }
  return ""
}

# One dict a chain: head, tail, length, unlatched, and links as pairs of
# driver and SI pins.
proc trace_chains {} {
  set chains {}
  foreach inst [$::block getInsts] {
    if {![is_scan_flop $inst]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver ne "" && ([is_scan_flop [$driver getInst]] || [is_lockup [$driver getInst]])} continue
    set length 0
    set unlatched 0
    set links {}
    set current $inst
    set domain ""
    set latched 0
    while {1} {
      incr length
      set here [clock_root [[$current findITerm CLK] getNet]]
      if {$domain ne "" && $here ne $domain && !$latched} { incr unlatched }
      set domain $here
      set latched 0
      set out [$current findITerm QN]
      set loads [scan_loads [$out getNet]]
      if {![llength $loads]} break
      set next [lindex $loads 0]
      lappend links [list $out $next]
      if {[is_lockup [$next getInst]]} {
        set latched 1
        set out [[$next getInst] findITerm Q]
        set next [lindex [scan_loads [$out getNet]] 0]
        lappend links [list $out $next]
      }
      set current [$next getInst]
    }
    lappend chains [dict create head [$inst getName] tail [$current getName] length $length unlatched $unlatched links $links]
  }
  return $chains
}
