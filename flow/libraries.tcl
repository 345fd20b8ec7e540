set platform $::env(FLOW_HOME)/platforms/asap7

# CORNERS
# Slow first, since the first library read sets the units. A timing view is
# written in a session of one corner alone. The SRAMs have a typical view
# only, which stands in at every corner.
set corner_process {slow SS fast FF}
if {[info exists ::env(VIEW_CORNER)]} {
  set corner_process [list $::env(VIEW_CORNER) [dict get {slow SS typical TT fast FF} $::env(VIEW_CORNER)]]
}
define_corners {*}[dict keys $corner_process]
dict for {corner process} $corner_process {
  foreach vt {RVT LVT SLVT} {
    foreach file [list INVBUF_${vt}_${process}_nldm_220122.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                       AO_${vt}_${process}_nldm_211120.lib.gz OA_${vt}_${process}_nldm_211120.lib.gz \
                       SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram7_64x256} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
