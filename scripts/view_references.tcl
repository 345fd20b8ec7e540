set views $::env(VIEWS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)

# LIBRARIES
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach file [list INVBUF_${vt}_${process}_nldm_220122.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                     AO_${vt}_${process}_nldm_211120.lib.gz OA_${vt}_${process}_nldm_211120.lib.gz \
                     SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# VIEWS
read_verilog $views/vsc.v
link_design vsc_top
read_spef $views/vsc_$corner.spef
read_sdc $views/vsc_$mode.sdc

# ARRIVALS
# The clock's arrival at each pin that a port delay refers to, early and
# late, in ps. The timer crashes on an arrival asked for before timing is
# updated, so a slack report comes first.
report_worst_slack -max
set file [open $::env(REFERENCE_PINS)]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "missing $name"
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts "arrival $name $early $late"
}
puts "arrivals done"
