# CODEC PORTS
# The codec's chain_si bits are read from the netlist, since the loopback net
# has no name of its own once the hierarchy is flattened.
proc codec_chain_nets {netlist} {
  set text [read [set file [open $netlist]]]
  close $file
  if {![regexp {vsc_scan_codec\s+\S+\s*\((.*?)\);} $text -> ports]} { error "stitch: no vsc_scan_codec instance in $netlist" }
  if {![regexp {\.chain_si\s*\(\s*\{([^\}]*)\}} $ports -> bits]} { error "stitch: chain_si of the codec is not a list of nets" }
  set names {}
  foreach bit [split $bits ,] {
    set bit [string trim $bit]
    if {[string index $bit 0] eq "\\"} { set bit [string range $bit 1 end] }
    lappend names $bit
  }
  return [lreverse $names]
}

# The loopback nets keep their names until the chains are stitched.
proc codec_chain_net_objects {netlist} {
  lmap name [codec_chain_nets $netlist] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "stitch: no net $name of the codec" }
    set net
  }
}
