source constraints/clocks_shift.sdc

# MODE
# Shift: test mode on, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift: scan_en is high, but it is not set as a case. The kit's clock-gate
# cell has a rising clock arc without a condition beside falling arcs with
# one, and a constant SE makes the timer drop the rising arc, which leaves
# every gated flop without a clock. Left unknown, scan_en lets both the scan
# and the functional inputs of each flop be timed. A case on the scan flops'
# SE pins alone leaves the functional inputs timed as well: the kit's scan
# flop has, beside its D checks conditioned on SE low, an unconditioned D
# check, which the timer still applies with SE held high (run
# record *Shift modes: scan enable at the scan flops*).
# Bypass shift: the chains are concatenated four by eight.
set_case_analysis 1 [get_ports test_bypass]

source constraints/environment.sdc
source constraints/drivers.sdc
source /opt/signoff/sdc.tcl
source constraints/shift_ports.sdc

# SKEW BETWEEN THE CLOCK PINS
# The layout's shift repair rounds read the mode without these constraints,
# and so still mend the hold checks that they remove, so that the layout is
# rebuilt as it was released (flow/eco.tcl).
if {![info exists ::shift_as_released]} {
  source constraints/shift_skew.sdc
}
