# Tool commands for the make flow

SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT_SHELL = $(LAYOUT_EXE) -exit -threads $(NUM_CORES)
FLOW_TOOLS = OPENROAD_EXE=$(LAYOUT_EXE)
CHECK_SHELL = $(LAYOUT_EXE) -exit -threads 4
