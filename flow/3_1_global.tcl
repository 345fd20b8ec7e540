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
# Chains are stitched on the global placement, so that the scan links do not
# pull on it. A last incremental placement then brings the codec's gates to
# the chain ends.
file mkdir $flow_dir/reports
source flow/stitch.tcl
file copy -force $flow_dir/reports/scan_chains.txt $flow_dir/reports/3_1_global.scan_chains.txt
global_placement -incremental -timing_driven -density $place_density

save_stage 3_1_global
