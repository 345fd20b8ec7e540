source flow/stage.tcl
load_stage 2_2_grid
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable [$block findBTerm scan_en]
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# FLOP SWAP
# Every flop becomes the scan flop of the same size and Vt, under its own name.
# The kit's scan flops have QN only and no asynchronous reset, so flops with a
# reset pin and the TAP's flops stay as they are. SI is joined when the chains
# are stitched after global placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size vt]} continue
  set plain 0
  foreach pattern $plain_flop_instances {
    if {[string match $pattern $name]} { set plain 1 }
  }
  if {$plain} { incr kept; continue }

  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable_net
  incr swapped
}
# CODEC LOOPBACK
# Repair may remove or rename the loopback nets before the chains reach them.
source flow/codec_nets.tcl
foreach net [codec_chain_net_objects $::env(NETLIST)] { $net setDoNotTouch 1 }

source flow/supply.tcl
puts "scan: $swapped flops swapped, $kept TAP flops kept plain"

save_stage 2_3_scan
