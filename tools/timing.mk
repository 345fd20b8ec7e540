# TIMING SIMULATION
# SDF from the router's timer, and four-state runs that read it: negative
# setup and hold limits act, interconnect to the block's own output ports
# counts, and the SRAM models, which have no specify block, are timed at their
# pins. Violations are written to a report and do not turn into unknowns.
SDF_WRITE = $(PNR) -no_init -no_splash -threads $(NETLIST_THREADS) -exit
SIM_TIMING ?= $(SIM) --timescale-override 1ns/1ps +neg_tchk -sdf_port_wires --threads $(NETLIST_THREADS) \
  --seed $(NETLIST_SEED) -sdf_macro fakeram7_128x64,fakeram7_64x256,fakeregfile_128x64

# $(call sdf_options,min|max,SCOPE,SDF,REPORT)
# A run stops soon after the 20,000th violation, well above the few thousand
# that the unknown start state gives before reset, so that a broken layout
# fails in minutes and leaves a report of a few megabytes.
sdf_options = -sdf_mtm $(1) -sdf $(1):$(2)=$(3) -tchk_report $(4) -tchk_report_limit 20000

# Annotation summary and violation report of one run, as PASS and FAIL lines
TIMING_CHECKS = $(TCLSH) tools/timing_checks.tcl
