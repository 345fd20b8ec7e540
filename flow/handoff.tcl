source flow/stage.tcl
load_stage 6_final
set views $::env(VIEWS_DIR)
file mkdir $views

# ABSTRACT
# The reserved M7 channels belong to the GPU's buses. Their routing blockages
# are taken out of this session before the abstract is written, so that the
# channels stay open in it and M7 is blocked only where the block has metal.
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "abstract: $removed M7 channel blockages left open"
write_abstract_lef $views/vsc.lef

# NETLIST
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_R] $views/vsc.v

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same
# parasitics under its own name.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $views/vsc_$corner.spef
}
