source flow/libraries.tcl
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

proc load_stage {name} {
  read_db $::flow_dir/$name.odb
}

proc save_stage {name} {
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}

proc microns {value} {
  return [ord::microns_to_dbu $value]
}
