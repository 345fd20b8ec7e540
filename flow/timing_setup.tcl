read_sdc constraints/flow.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# Clock nets are estimated on M5, where the tree is routed, at about a third
# of the platform's resistance.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}
