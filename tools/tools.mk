# Tool commands for the make flow

SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT_SHELL = $(LAYOUT_EXE) -exit -threads $(NUM_CORES)
FLOW_TOOLS = OPENROAD_EXE=$(LAYOUT_EXE) POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/routed_repair.tcl
CHECK_SHELL = $(LAYOUT_EXE) -exit -threads 4
ECO_HOLD = $(LAYOUT_SHELL) tools/eco_hold.tcl
