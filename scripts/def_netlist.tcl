source flow/views.tcl

read_def $::env(DEF)
write_verilog $::env(NETLIST_OUT)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances from $::env(DEF)"
