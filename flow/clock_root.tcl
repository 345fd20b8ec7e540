# CLOCK DOMAINS
# A flop's domain is the clock port behind its buffers, inverters and gates.
proc clock_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [expr {$inverted ? "[$bterm getName]~" : [$bterm getName]}] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
      if {$kind eq "INV" || $kind eq "CKINV"} { set inverted [expr {!$inverted}] }
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return unknown
}
