source flow/stage.tcl
load_stage 2_3_scan
source flow/timing_setup.tcl
set block [ord::get_db_block]

# PORT BUFFERS
# Every switching port keeps a buffer of its own, so the buffers are kept from
# later repair, which would otherwise take some of them out again.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
buffer_ports
set port_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend port_buffers [$inst getName] }
}
set_dont_touch [get_cells $port_buffers]
puts "port buffers: [llength $port_buffers] kept"

# PLACEMENT AND PINS
# A quick placement without pins gives the pins their order along each edge.
global_placement -skip_io -density $place_density
source flow/pin_constraints.tcl
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
# Chains are stitched on the global placement, in placement order. The last
# incremental placement then sees every link in full, so that the flops are
# placed for their links as well as their logic, and brings the codec's gates
# to the chain ends.
file mkdir $flow_dir/reports
source flow/stitch.tcl
file copy -force $flow_dir/reports/scan_chains.txt $flow_dir/reports/3_1_global.scan_chains.txt

# LINK NETS
# On a shared QN net a link counts only where it widens the net's box. For the
# last placement every scan load on a flop's QN net (the next SI, a lockup
# latch or a codec pin) is moved onto a net of its own with the flop's SE pin,
# the one pin free to borrow. In R0, SE lies 0.58 um left of QN, which the
# reorder on legal places takes up.
set links {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {([string match SDF* [[$load getMaster] getName]] && $pin eq "SI") || ([string match scan_lockup_* [$load getName]] && $pin eq "D")
        || [string match u_scan_codec/* [$load getName]]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} continue

  set se [$inst findITerm SE]
  set link_net [odb::dbNet_create $block scan_link_[llength $links]]
  lappend links [list $link_net $inst [$se getNet] $loads]
  $se disconnect
  $se connect $link_net
  foreach load $loads {
    $load disconnect
    $load connect $link_net
  }
  $link_net setDoNotTouch 1
  $link_net setWeight $scan_link_weight
}

# The enable tree has lost its loads to the link nets, so its last buffers are
# held where they stand, or they would drift away from the flops.
set enable_nets [lsort -unique [lmap link $links { lindex $link 2 }]]
set enable_buffers {}
foreach net $enable_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getPlacementStatus] eq "PLACED"} { lappend enable_buffers [$iterm getInst] }
  }
}
set enable_places [lmap inst $enable_buffers { $inst getLocation }]
foreach inst $enable_buffers { $inst setPlacementStatus FIRM }

proc links_length {links} {
  set length 0
  foreach link $links {
    set iterms [[lindex $link 0] getITerms]
    lassign [[lindex $iterms 0] getAvgXY] ok x y
    foreach iterm [lrange $iterms 1 end] {
      lassign [$iterm getAvgXY] ok load_x load_y
      incr length [expr {abs($load_x - $x) + abs($load_y - $y)}]
    }
  }
  format %.0f [expr {$length / double([$::block getDefUnits])}]
}

set before [links_length $links]
global_placement -incremental -timing_driven -density $place_density
puts "link nets: [llength $links] at weight $scan_link_weight, SE to scan loads $before um before the placement and [links_length $links] um after"

# RESTORE
set moved 0
foreach inst $enable_buffers place $enable_places {
  if {[$inst getLocation] ne $place} { incr moved }
  $inst setPlacementStatus PLACED
}
if {$moved} { error "link nets: $moved enable buffers moved in the placement" }
foreach net $enable_nets { $net setDoNotTouch 0 }

foreach link $links {
  lassign $link link_net inst enable_net loads
  if {[llength [$link_net getITerms]] != [llength $loads] + 1} { error "link nets: [$link_net getName] was changed by the placement" }
  $link_net setDoNotTouch 0
  set se [$inst findITerm SE]
  $se disconnect
  $se connect $enable_net
  foreach load $loads {
    $load disconnect
    $load connect [[$inst findITerm QN] getNet]
  }
  odb::dbNet_destroy $link_net
}

save_stage 3_1_global
