set out $::env(SYNTH_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# Slow corner only. RVT comes first and gives the units; SLVT is held to its
# share of cells by the leakage price.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# CELL CHOICE
# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops and latches come only
# from the layout scripts, and clock gates only from the RTL, since gating is
# not inferred. The smallest drive strengths are left out as the platform
# does, to ease routing.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count $::env(SYNTH_THREADS)

# REGISTERS AND HIERARCHY
# Registers keep their names and polarity so that the netlist can be compared
# with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The codec keeps its ports because its chain loopback is joined to the real
# chains only after placement. For counts by unit every module is kept and
# its cells are reported by module.
set units [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]
if {$units} {
  set_keep_hierarchy -all -across
} else {
  set_keep_hierarchy -ports vsc_scan_codec
}

# DESIGN
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $assignment }
read_rtl -top vsc_top {*}$parameters {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Clock gates that are always enabled in some mode are kept too. The query
# warns that registers have no cell yet, which does not concern the gates.
set clock_gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" -quiet]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# BUILD AND REPORTS
if {$units} {
  synthesize
  report_cell_usage > $out/reports/cells.txt
} else {
  file mkdir $out/stages
  synthesize -stages $out/stages
  write_netlist $out/vsc.v
  report_results > $out/reports/results.txt
  report_cell_usage -flat > $out/reports/cells.txt
  report_estimate -path_count 4 > $out/reports/estimate.txt
  report_memories > $out/reports/memories.txt
  write_register_record $out/reports/registers.tsv
}
