# Tool commands for the make flow

SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT_SHELL = $(LAYOUT_EXE) -exit -threads $(NUM_CORES)
FLOW_TOOLS = OPENROAD_EXE=$(LAYOUT_EXE) POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/routed_repair.tcl
CHECK_SHELL = $(LAYOUT_EXE) -exit -threads 4
ECO_HOLD = $(LAYOUT_SHELL) tools/eco_hold.tcl
ECO_SCAN_POLARITY = $(LAYOUT_SHELL) tools/eco_scan_polarity.tcl
ECO_DRC = $(LAYOUT_SHELL) tools/eco_drc.tcl
ECO_METAL = $(LAYOUT_SHELL) tools/eco_metal.tcl

# Stop early where a machine tool is absent, since none of them comes from a registry.
MACHINE_TOOLS = signoff gatesyn laypnr poppy eqcheck openroad verilator yosys sby yosys-smtbmc z3

.PHONY: tools-present

tools-present:
	@for command in $(MACHINE_TOOLS); do command -v $$command > /dev/null || { echo "tools: $$command not found"; exit 1; }; done
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "tools: FLOW_HOME does not hold the asap7 platform"; exit 1; }
	@echo "tools: $(MACHINE_TOOLS) and the asap7 platform found"
