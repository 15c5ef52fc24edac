# Hornet-PZU build

NUM_CORES := 7
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# The base revision builds from the checkout. The final revision builds from a copy of the RTL, model and bench
# with the patches of eco/final applied, in the outline, pins, macros and grid of the base revision's floorplan.
# Each metal-only change level (eco1 on the base revision, final_eco1 on the final one) patches its parent's sources
# again and is laid out by a metal-only change to its parent's routed database. The power-recovery revision
# (final_lp) patches the final revision's sources with change 1 once more, and is laid out on new base layers from
# the base revision's floorplan as the final revision is. Its speed grade at 1,500 MHz (final_1500) patches the
# power-recovery sources once more for a 666 ps clock, and is laid out the same way.
REVISION ?= base
ECO_LEVELS := eco1 final_eco1
LP_LEVELS := final_lp final_1500
LP_LEVEL := $(filter $(LP_LEVELS),$(REVISION))
PARENT := $(patsubst $(LP_LEVEL),final,$(patsubst %_eco1,%,$(patsubst eco1,base_eco1,$(REVISION))))
# the revisions with base layers of their own on the base revision's floorplan
FROM_BASE_FLOORPLAN := $(filter final $(LP_LEVELS),$(REVISION))
# functional constraints; the speed grade has its own clocks
FUNC_SDC := constraints/func$(if $(filter final_1500,$(REVISION)),_1500).sdc
export FUNC_SDC
ifeq ($(PARENT),final)
BUILD := build/pzu_$(REVISION)
SOURCE := $(BUILD)/src
FLOW_CONFIG := flow/config_$(or $(LP_LEVEL),final).mk
SIGNOFF_NAME := pzu_$(REVISION)
UTILIZATION_TARGET := --target 58.0 --tolerance 3.0 --placed-max 63.0
# The floorplan check leaves the final revision's placed utilization to the utilization check and its own target.
PLACED_RANGE := --placed-range 0 100
# The scan ports are frozen at 16 chains, so the final revision's added stage lengthens each clk chain to 1,165 flops.
CHAIN_LIMIT := --chain-max 1170
# The speed grade's second ingress stage and registered selects add about 2,000 flops to the same chains, which then
# run to about 1,300 flops. That miss is judged apart under a pending key of its own, and the level's other floorplan
# items are checked with the chain length left open.
ifeq ($(REVISION),final_1500)
CHAIN_PENDING_LIMIT := $(CHAIN_LIMIT)
CHAIN_LIMIT := --chain-max 100000
endif
else ifeq ($(PARENT),base)
BUILD := build/$(if $(filter eco1,$(REVISION)),pzu_eco1,pzu)
SOURCE := $(if $(filter eco1,$(REVISION)),$(BUILD)/src,.)
FLOW_CONFIG := flow/config.mk
SIGNOFF_NAME := $(notdir $(BUILD))
UTILIZATION_TARGET :=
PLACED_RANGE :=
CHAIN_LIMIT :=
else
$(error REVISION is base, final, eco1, final_eco1, final_lp or final_1500, not $(REVISION))
endif
ECO_LEVEL := $(filter $(ECO_LEVELS),$(REVISION))
RTL_DIR := $(SOURCE)/rtl
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml

# Cells that synthesis leaves out. The final revision also takes the small *xp* cells, which the base revision
# bars as the platform does, so that its added stage fits the frozen outline.
DONT_USE_LIST := flow/dont_use_$(PARENT).txt
SYNTH_DONT_USE := $(strip $(file <$(DONT_USE_LIST)))

include tools/tools.mk

NETLIST := $(BUILD)/synth/pzu.v
RTL_FILES := $(RTL_DIR)/pzu_pkg.sv $(filter-out $(RTL_DIR)/pzu_pkg.sv,$(wildcard $(RTL_DIR)/*.sv))
RESULTS := $(BUILD)/flow/results/asap7/pzu/base
PLACE := $(BUILD)/place
CTS := $(BUILD)/cts
ROUTE := $(BUILD)/route
# A change level keeps its parent's placement, tree and scan chains, which the change leaves as they are.
ifneq ($(ECO_LEVEL),)
PARENT_BUILD := build/$(if $(filter final,$(PARENT)),pzu_final,pzu)
PARENT_RESULTS := $(PARENT_BUILD)/flow/results/asap7/pzu/base
PLACE := $(PARENT_BUILD)/place
CTS := $(PARENT_BUILD)/cts
endif
FINAL := $(BUILD)/final
SELFTEST := $(BUILD)/selftest
LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
FLOORPLAN_CHECK := python3 scripts/check_floorplan.py --lef $(LEFS) --limits signoff/$(SIGNOFF_NAME).limits.toml \
    $(PLACED_RANGE) $(CHAIN_LIMIT)
UTILIZATION_CHECK := python3 scripts/check_utilization.py --lef $(LEFS) --netlist $(NETLIST) $(UTILIZATION_TARGET)
SPARES_CHECK := python3 scripts/check_spares.py --lef $(LEFS)
COLUMN_USAGE := python3 scripts/column_usage.py --lef $(LEFS) --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Flops without a scan twin stay barred after synthesis too. The final revision's flow takes the *xp* cells as its
# synthesis does, since with them barred its repairs left 169 tracks of global overflow against 20 (run r17).
FLOW_DONT_USE := $(filter-out SDF*,$(SYNTH_DONT_USE))
# The flow's own steps run one at a time, since some of their outputs are side effects that make cannot order,
# also when both revisions are built side by side.
FLOW := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
    WORK_HOME=$(CURDIR)/$(BUILD)/flow NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_TOOLS)
FLOW_KEEP_SYNTH := -o $(CURDIR)/$(RESULTS)/1_2_yosys.v -o $(CURDIR)/$(RESULTS)/1_2_yosys.sdc

.DEFAULT_GOAL := synth
.PHONY: synth floorplan place cts route final checks check-vt check-utilization check-floorplan check-floorplan-selftest \
    check-spares

# A stamp holds the checksums of a stage's inputs and is rewritten only when their content changes, so a fresh
# checkout or a touched file reruns no stage.
STAMPS := $(BUILD)/stamps

# Each make writes its own scratch copy, since two makes of one revision can check a stamp at once in CI.
define content_stamp
$(STAMPS)/$(1): FORCE
	@mkdir -p $(STAMPS)
	@new=$$@.new.$$$$$$$$; sha1sum $(2) > $$$$new; \
	    if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "stamp: inputs of $(1) changed"; fi
endef

.PHONY: FORCE
FORCE:

# The sources of the final revision and of the change levels: a copy of the base revision's RTL, model, bench and
# cases with the patches of eco/final, then those of the level's folder under eco/eco1, applied in name order. The
# copy's own list of files is read once it is written.
ifneq ($(SOURCE),.)
ECO_PATCHES := $(if $(filter final,$(PARENT)),$(sort $(wildcard eco/final/*.patch))) \
    $(if $(ECO_LEVEL),$(sort $(wildcard eco/eco1/$(PARENT)/*.patch))) \
    $(if $(LP_LEVEL),$(sort $(wildcard eco/eco1/final/*.patch)) $(sort $(wildcard eco/final_lp/*.patch))) \
    $(if $(filter final_1500,$(REVISION)),$(sort $(wildcard eco/final_1500/*.patch)))
# Leave out the folders under tests (a level's own faults), which sha1sum cannot read.
BASE_SOURCES := $(filter-out $(patsubst %/.,%,$(wildcard tests/*/*/.)), \
    $(wildcard rtl/*.sv model/*.py tb/*.sv tb/models/*.sv tests/*.svh tests/*/*)) design.json

$(eval $(call content_stamp,source,$(BASE_SOURCES) $(ECO_PATCHES) scripts/patched_design.py))

$(SOURCE)/files.mk: $(STAMPS)/source
	rm -rf $(SOURCE) && mkdir -p $(SOURCE)
	cp -r rtl model tb tests design.json $(SOURCE)/
	for patch in $(ECO_PATCHES); do echo "source: applying $$patch"; \
	    patch -d $(SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/patched_design.py $(SOURCE)
	echo "# written by make: the sources of revision $(REVISION) stand in $(SOURCE)" > $@

include $(SOURCE)/files.mk
endif

.PHONY: source

source: $(RTL_FILES)

# synthesis
synth: $(NETLIST)

$(eval $(call content_stamp,synth,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(DONT_USE_LIST)))

$(NETLIST): $(STAMPS)/synth
	mkdir -p $(BUILD)/synth
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(BUILD)/synth NUM_CORES=$(NUM_CORES) SDC_FILE=$(FUNC_SDC) \
	    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" RTL_FILES="$(RTL_FILES)" $(SYNTHESIS) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; false)
	grep -E "^(cells|registers|area|worst slack)" $(BUILD)/synth/synth.log

# Levels laid out from now on time their reports and ECOs on the sign-off's port conditions, with margins for the
# sign-off's extraction (flow/signoff_timing.tcl). The released levels keep it off, so that their databases rebuild
# as released. A level joins by adding its name to the list, and make SIGNOFF_TIMING=1 turns it on for one run.
SIGNOFF_TIMING_LEVELS := final_1500
SIGNOFF_TIMING ?= $(if $(filter $(SIGNOFF_TIMING_LEVELS),$(REVISION)),1,0)

# Extraction margins in ps by net class: the sign-off's extraction against the flow's on release 2.0's final_lp
# layout (run r29), taken at the 99th percentile of what each class costs hold at the fast corner and setup at the
# slow corner, rounded up to 0.5 ps (make extraction-margins). Setup loses nothing on signal nets, since the
# sign-off reads them faster; an early capture clock costs setup on either kind of clock net.
SIGNOFF_MARGIN_GATED_CLOCK_FAST ?= 5.0
SIGNOFF_MARGIN_CLOCK_FAST ?= 2.0
SIGNOFF_MARGIN_SIGNAL_FAST ?= 2.0
SIGNOFF_MARGIN_PORT_FAST ?= 1.5
SIGNOFF_MARGIN_GATED_CLOCK_SLOW ?= 2.5
SIGNOFF_MARGIN_CLOCK_SLOW ?= 3.0
SIGNOFF_MARGIN_SIGNAL_SLOW ?= 0
SIGNOFF_MARGIN_PORT_SLOW ?= 4.0
SIGNOFF_MARGIN_NAMES := GATED_CLOCK_FAST CLOCK_FAST SIGNAL_FAST PORT_FAST GATED_CLOCK_SLOW CLOCK_SLOW SIGNAL_SLOW PORT_SLOW
ifeq ($(SIGNOFF_TIMING),1)
SIGNOFF_MARGIN_ENV := $(foreach name,$(SIGNOFF_MARGIN_NAMES),SIGNOFF_MARGIN_$(name)=$(SIGNOFF_MARGIN_$(name)))
SIGNOFF_TIMING_ENV := SIGNOFF_TIMING_TCL=flow/signoff_timing.tcl $(SIGNOFF_MARGIN_ENV)
SIGNOFF_TIMING_TCL := flow/signoff_timing.tcl
# The tree stage's repair takes them too, and writes them into the constraints that global routing repairs against.
FLOW += SIGNOFF_TIMING_TCL=$(CURDIR)/flow/signoff_timing.tcl $(SIGNOFF_MARGIN_ENV)
# The routed ECOs take them at both corners, setup included, on the routed design extracted first.
ECO_MARGIN_CORNERS := slow fast
ECO_EXTRACT_FIRST := 1
endif

# Time a saved stage at each corner, one session a corner as the sign-off does.
define stage_timing
	mkdir -p $(1)
	for corner in slow fast; do PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DIR=$(1) STAGE_DB=$(2) PARASITICS=$(3)$(if $(SIGNOFF_TIMING_ENV), $(SIGNOFF_TIMING_ENV)) \
	    TIMING_CORNER=$$corner $(LAYOUT_SHELL) flow/stage_report.tcl > $(1)/report_$$corner.log 2>&1 \
	    || { tail -20 $(1)/report_$$corner.log; exit 1; }; grep -h "^stage_report\|^clock_report" $(1)/report_$$corner.log; done
endef

# Write a saved stage as DEF for the open tools and the sign-off.
define stage_def
	mkdir -p $(1)
	echo "read_db $(2); write_def $(1)/pzu.def" > $(1)/write_def.tcl
	$(LAYOUT_SHELL) $(1)/write_def.tcl > $(1)/write_def.log 2>&1
endef

# Write a saved stage as Verilog, without its physical cells, for the scan simulation and the equivalence check.
define stage_netlist
	echo "read_db $(2); write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(1)/pzu.v" > $(1)/write_netlist.tcl
	$(LAYOUT_SHELL) $(1)/write_netlist.tcl > $(1)/write_netlist.log 2>&1 || (tail -20 $(1)/write_netlist.log; false)
endef

# Stage reports hang on the saved stage and on their own scripts, so that changing a report never reruns the flow.
$(eval $(call content_stamp,report,flow/stage_report.tcl flow/clock_report.tcl flow/clock_arrival.tcl flow/corner_libraries.tcl \
    $(FUNC_SDC)$(if $(SIGNOFF_TIMING_TCL), $(SIGNOFF_TIMING_TCL))))

# The stages of a revision. A change level is laid out by its metal-only change alone (below).
ifeq ($(ECO_LEVEL),)

# floorplan, macros, pins, scan swap, taps and grid
floorplan: $(RESULTS)/2_floorplan.odb

# The final revision takes the die, rows, tracks, macro places, pin shapes and power grid from the base revision's
# floorplan database, written as DEF without the base revision's cells and nets.
ifneq ($(FROM_BASE_FLOORPLAN),)
BASE_RESULTS := build/pzu/flow/results/asap7/pzu/base
BASE_FLOORPLAN := $(BUILD)/base_floorplan
FLOORPLAN_SCRIPTS := $(sort flow/config_final.mk $(FLOW_CONFIG)) flow/floorplan_from_base.tcl flow/grid_from_base.tcl \
    $(BASE_FLOORPLAN)/floorplan.def $(BASE_FLOORPLAN)/grid.def
FLOW += BASE_FLOORPLAN_DEF=$(CURDIR)/$(BASE_FLOORPLAN)/floorplan.def BASE_GRID_DEF=$(CURDIR)/$(BASE_FLOORPLAN)/grid.def

.PHONY: base-floorplan

# Each make writes in a scratch folder of its own and moves the two results into place, since two makes of one
# revision that run side by side both come here.
base-floorplan:
	$(MAKE) --no-print-directory REVISION=base floorplan
	mkdir -p $(BASE_FLOORPLAN)
	scratch=$$(mktemp -d $(BASE_FLOORPLAN)/scratch.XXXXXX); \
	for stage in 2_1_floorplan 2_floorplan; do \
	    echo "read_db $(BASE_RESULTS)/$$stage.odb; write_def $$scratch/base_$$stage.def" > $$scratch/write_def.tcl; \
	    $(LAYOUT_SHELL) $$scratch/write_def.tcl > $$scratch/write_def.log 2>&1 \
	    || { tail -20 $$scratch/write_def.log; exit 1; }; done; \
	python3 scripts/floorplan_def.py --def $$scratch/base_2_1_floorplan.def --keep floorplan --macros 32 \
	    --out $$scratch/floorplan.def && \
	python3 scripts/floorplan_def.py --def $$scratch/base_2_floorplan.def --keep grid --out $$scratch/grid.def && \
	mv $$scratch/floorplan.def $$scratch/grid.def $(BASE_FLOORPLAN)/ && mv $$scratch/write_def.log $(BASE_FLOORPLAN)/ && \
	rm -rf $$scratch

$(STAMPS)/floorplan: base-floorplan
else
FLOORPLAN_SCRIPTS := flow/die_size.tcl flow/floorplan.tcl flow/pdn.tcl
endif

$(eval $(call content_stamp,floorplan,$(NETLIST) $(DONT_USE_LIST) $(FUNC_SDC) flow/config.mk flow/floorplan_fences.tcl \
    flow/scan_twin.tcl flow/scan_swap.tcl $(FLOORPLAN_SCRIPTS)))
$(STAMPS)/floorplan: $(NETLIST)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(FLOW) clean_synth clean_floorplan clean_place
	$(FLOW) floorplan

# placement with scan stitching, then reports
place: $(PLACE)/pzu.def

$(eval $(call content_stamp,place,flow/scan_stitch.tcl flow/netlist_walk.tcl flow/release_regions.tcl \
    flow/spare_cells.tcl flow/place_report.tcl flow/global_route_reserve.tcl flow/place_image.tcl \
    $(if $(LP_LEVEL),flow/macro_gate_place.tcl flow/spare_hold.tcl flow/port_register_place.tcl)))

$(PLACE)/pzu.def: $(RESULTS)/2_floorplan.odb $(STAMPS)/place
	$(FLOW) clean_place
	$(FLOW) $(FLOW_KEEP_SYNTH) place
	mkdir -p $(PLACE)
	cp $(RESULTS)/scan_chains.txt $(PLACE)/scan_chains.txt
	cp $(RESULTS)/3_place.odb $(PLACE)/pzu.odb
	PLATFORM_DIR=$(PLATFORM_DIR) PLACE_DIR=$(PLACE) PLACED_DB=$(RESULTS)/3_place.odb \
	    $(LAYOUT_SHELL) flow/place_report.tcl > $(PLACE)/report.log 2>&1 || (tail -20 $(PLACE)/report.log; false)
	PLATFORM_DIR=$(PLATFORM_DIR) PLACE_DIR=$(PLACE) QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/place_image.tcl > $(PLACE)/image.log 2>&1 || (tail -20 $(PLACE)/image.log; false)

# clock trees with the early macro branch, scan chains by clock leaf and the scan enable tree, then repair at both
# corners
cts: $(CTS)/pzu.def $(CTS)/report_fast.log

$(eval $(call content_stamp,cts,flow/macro_clock_detach.tcl flow/macro_clock_branch.tcl flow/clock_tree.tcl \
    flow/clock_arrival.tcl flow/port_register_advance.tcl flow/scan_leaf_order.tcl flow/scan_enable_tree.tcl \
    flow/netlist_walk.tcl $(if $(LP_LEVEL),flow/port_register_balance.tcl) $(SIGNOFF_TIMING_TCL) \
    $(if $(filter final_1500,$(REVISION)),flow/pre_cts_1500.tcl flow/egress_gate_size.tcl flow/config_final_1500.mk)))

$(CTS)/pzu.def: $(PLACE)/pzu.def $(STAMPS)/cts
	$(FLOW) clean_cts
	$(FLOW) $(FLOW_KEEP_SYNTH) cts
	$(call stage_def,$(CTS),$(RESULTS)/4_cts.odb)
	cp $(RESULTS)/scan_chains_leaf.txt $(CTS)/scan_chains.txt

$(CTS)/scan_chains.txt: $(CTS)/pzu.def ;

$(CTS)/report_fast.log: $(CTS)/pzu.def $(STAMPS)/report
	$(call stage_timing,$(CTS),$(RESULTS)/4_cts.odb,placement)

# Route globally, and in detail only if the global routes fit and setup misses by less than 5% of the period.
# The routes fit where at most 250 gcell edges end over the reserved capacity: the base revision's release layout
# ended with 224 and routed clean, and a trial of the power-recovery revision with 3,614 left 64,802 violations
# after detailed routing (run r26).
GRT_METRICS := $(BUILD)/flow/logs/asap7/pzu/base/5_1_grt.json
GRT_LOG := $(BUILD)/flow/logs/asap7/pzu/base/5_1_grt.log
ROUTE_SLACK_FLOOR := -37
ROUTE_OVERFLOW_CEILING := 250
# The speed grade's layout left 283 edges over and detailed routing ended with one violation at a register pin,
# which the violation ECO cleared (run r35).
ifeq ($(REVISION),final_1500)
ROUTE_OVERFLOW_CEILING := 300
endif

route: $(ROUTE)/pzu.def $(ROUTE)/report_fast.log

# The power-recovery level adds 6 ps of hold margin below the egress head gate at the fast corner, since the
# sign-off's extraction reads that branch 3.5 to 4.4 ps later than the layout tool's (run r25).
ECO_HOLD_MARGIN_TCL := $(if $(LP_LEVEL),flow/egress_hold_margin.tcl)
# With the sign-off's timing, the fast-corner hold ECO takes its port conditions and the margins by net class
# instead, which cover the egress branch too.
ifeq ($(SIGNOFF_TIMING),1)
ECO_HOLD_MARGIN_TCL := $(SIGNOFF_TIMING_TCL)
endif

# The power-recovery revision's hold ECOs left its slow corner 18.6 ps short on the landing stage's conversion paths
# (run r26), so a setup ECO with a 10 ps margin follows them there, and the fast-corner hold ECO once more.
ECO_SETUP_MARGIN := $(if $(LP_LEVEL),10)

$(eval $(call content_stamp,route,flow/global_route_reserve.tcl \
    flow/config_final.mk tools/routed_repair.tcl tools/eco_hold.tcl tools/eco_scan_polarity.tcl tools/eco_drc.tcl \
    $(ECO_HOLD_MARGIN_TCL)))

$(ROUTE)/pzu.def: $(CTS)/pzu.def $(STAMPS)/route
	$(FLOW) clean_route
	$(FLOW) $(FLOW_KEEP_SYNTH) grt
	python3 -c "import json, sys; slack = json.load(open('$(GRT_METRICS)'))['globalroute__timing__setup__ws']; \
	    print(f'route: setup slack {slack:.1f} ps at global route'); sys.exit(slack < $(ROUTE_SLACK_FLOOR))"
	python3 scripts/grt_overflow.py --ceiling $(ROUTE_OVERFLOW_CEILING) $(GRT_LOG)
	$(FLOW) $(FLOW_KEEP_SYNTH) route
	$(MAKE) --no-print-directory route-eco
	$(call stage_def,$(ROUTE),$(RESULTS)/5_route.odb)

# Move any cell at which the router left a violation and route its nets again, restore the polarity of any scan_out
# that the tree stage's restitch inverted, mend hold on the routed database, one corner a session, then lay the fill
# cells again.
ECO_HOLD_MARGIN := 3
# The final revision's port registers hang on gates at several depths, and after routing some missed hold at the
# slow corner by up to 5.4 ps (run r19), so its ECO runs at the slow corner first.
ifneq ($(FROM_BASE_FLOORPLAN),)
ECO_CORNERS := slow fast
else
ECO_CORNERS := fast
endif

.PHONY: route-eco

route-eco:
	mkdir -p $(ROUTE)
	cp $(RESULTS)/5_2_route.odb $(ROUTE)/before_eco.odb
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_DB=$(RESULTS)/5_2_route.odb ROUTE_DRC_REPORT=$(FLOW_REPORTS)/5_route_drc.rpt \
	    ECO_DRC_REPORT=$(ROUTE)/route_drc.rpt $(ECO_DRC) > $(ROUTE)/eco_drc.log 2>&1 \
	    || { tail -20 $(ROUTE)/eco_drc.log; exit 1; }; grep "^eco_drc" $(ROUTE)/eco_drc.log
	if grep -q "^eco_drc: routed" $(ROUTE)/eco_drc.log; then cp $(ROUTE)/eco_drc.log $(ROUTE)/route.log; \
	    else cp $(FLOW_LOGS)/5_2_route.log $(ROUTE)/route.log; fi
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_DB=$(RESULTS)/5_2_route.odb $(ECO_SCAN_POLARITY) > $(ROUTE)/eco_scan_polarity.log 2>&1 \
	    || { tail -20 $(ROUTE)/eco_scan_polarity.log; exit 1; }; grep "^eco_scan_polarity" $(ROUTE)/eco_scan_polarity.log
	for corner in $(ECO_CORNERS); do PLATFORM_DIR=$(PLATFORM_DIR) ECO_DB=$(RESULTS)/5_2_route.odb ECO_CORNER=$$corner \
	    ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_MARGIN_TCL=$(ECO_HOLD_MARGIN_TCL)$(if $(SIGNOFF_MARGIN_ENV), $(SIGNOFF_MARGIN_ENV)) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	    $(if $(ECO_MARGIN_CORNERS),ECO_MARGIN_CORNERS="$(ECO_MARGIN_CORNERS)" ECO_EXTRACT_FIRST=$(ECO_EXTRACT_FIRST)) \
	    $(ECO_HOLD) > $(ROUTE)/eco_$$corner.log 2>&1 \
	    || { tail -20 $(ROUTE)/eco_$$corner.log; exit 1; }; grep "RCX-091[01]\|RCX-0970" $(ROUTE)/eco_$$corner.log | tail -3; done
ifneq ($(ECO_SETUP_MARGIN),)
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_DB=$(RESULTS)/5_2_route.odb ECO_CORNER=slow ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	    DONT_USE_CELLS="$(FLOW_DONT_USE)" $(if $(ECO_MARGIN_CORNERS),ECO_MARGIN_CORNERS="$(ECO_MARGIN_CORNERS)" \
	    ECO_EXTRACT_FIRST=$(ECO_EXTRACT_FIRST) ECO_HOLD_MARGIN_TCL=$(ECO_HOLD_MARGIN_TCL) $(SIGNOFF_MARGIN_ENV)) $(ECO_HOLD) > $(ROUTE)/eco_setup.log 2>&1 \
	    || { tail -20 $(ROUTE)/eco_setup.log; exit 1; }; grep "RCX-091[01]\|RCX-0970" $(ROUTE)/eco_setup.log | tail -3
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_DB=$(RESULTS)/5_2_route.odb ECO_CORNER=fast ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    ECO_HOLD_MARGIN_TCL=$(ECO_HOLD_MARGIN_TCL)$(if $(SIGNOFF_MARGIN_ENV), $(SIGNOFF_MARGIN_ENV)) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	    $(if $(ECO_MARGIN_CORNERS),ECO_MARGIN_CORNERS="$(ECO_MARGIN_CORNERS)" ECO_EXTRACT_FIRST=$(ECO_EXTRACT_FIRST)) $(ECO_HOLD) \
	    > $(ROUTE)/eco_fast_after_setup.log 2>&1 || { tail -20 $(ROUTE)/eco_fast_after_setup.log; exit 1; }; \
	    grep "RCX-091[01]\|RCX-0970" $(ROUTE)/eco_fast_after_setup.log | tail -3
endif
	$(FLOW) $(FLOW_KEEP_SYNTH) do-5_3_fillcell do-5_route

$(ROUTE)/report_fast.log: $(ROUTE)/pzu.def $(STAMPS)/report
	$(call stage_timing,$(ROUTE),$(RESULTS)/5_route.odb,extraction)

# final database, GDS with the staging macros as black boxes, and timing on extracted wires
final: $(FINAL)/pzu.gds $(FINAL)/report_fast.log

$(FINAL)/pzu.gds: $(ROUTE)/pzu.def
	$(FLOW) clean_finish
	$(FLOW) $(FLOW_KEEP_SYNTH) finish
	mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.def $(FINAL)/pzu.def
	cp $(RESULTS)/6_final.gds $(FINAL)/pzu.gds

else

# A metal-only change: its gates are found in the parent's routed netlist, made of spare cells on the parent's
# final database and routed, then the GDS is written as the flow writes it. The parent is built first.
ECO_DIR := $(BUILD)/eco

.PHONY: parent-layout

parent-layout:
	$(MAKE) --no-print-directory REVISION=$(PARENT) final $(PARENT_BUILD)/final/pzu.v

$(eval $(call content_stamp,eco,$(PARENT_BUILD)/final/pzu.def scripts/eco1_recipe.py tools/eco_metal.tcl \
    scripts/eco_report.py))
$(STAMPS)/eco: parent-layout

final: $(FINAL)/pzu.gds $(FINAL)/report_fast.log

$(FINAL)/pzu.gds: $(STAMPS)/eco $(NETLIST)
	rm -rf $(ECO_DIR) $(BUILD)/flow && mkdir -p $(ECO_DIR) $(RESULTS) $(FLOW_LOGS) $(FINAL)
	python3 scripts/eco1_recipe.py --netlist $(PARENT_BUILD)/final/pzu.v --platform $(PLATFORM_DIR) \
	    --out $(ECO_DIR)/recipe.txt
	PLATFORM_DIR=$(PLATFORM_DIR) ECO_START=$(PARENT_RESULTS)/6_final.odb ECO_RECIPE=$(ECO_DIR)/recipe.txt \
	    ECO_OUT=$(RESULTS) $(ECO_METAL) > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	grep "^eco_metal" $(ECO_DIR)/eco.log
	$(FLOW) do-gds > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	cp $(RESULTS)/6_final.def $(FINAL)/pzu.def
	python3 scripts/eco_report.py --start $(PARENT_BUILD)/final/pzu.def --eco $(FINAL)/pzu.def \
	    > $(ECO_DIR)/report.txt || { cat $(ECO_DIR)/report.txt; exit 1; }
	grep -v "^eco_report: net " $(ECO_DIR)/report.txt
	cp $(RESULTS)/6_final.gds $(FINAL)/pzu.gds

endif

$(FINAL)/report_fast.log: $(FINAL)/pzu.gds $(STAMPS)/report
	$(call stage_timing,$(FINAL),$(RESULTS)/6_final.odb,extraction)

# The final report extracts the parasitics of both corners.
$(FINAL)/pzu_slow.spef $(FINAL)/pzu_fast.spef: $(FINAL)/report_fast.log ;

# Gate the final database in one session for each corner and mode, with the layout checks in the first.
GATE := $(BUILD)/gate
FLOW_REPORTS := $(BUILD)/flow/reports/asap7/pzu/base
FLOW_LOGS := $(BUILD)/flow/logs/asap7/pzu/base
GATE_SESSIONS := slow-func slow-shift fast-func fast-shift
# A change level's routing is judged by the change's own detailed route, and a laid-out level's by the router's, or
# by the router's violation ECO where that ran.
GATE_DRC_REPORT := $(if $(ECO_LEVEL),$(RESULTS)/eco_drc.rpt,$(ROUTE)/route_drc.rpt)
GATE_ROUTE_LOG := $(if $(ECO_LEVEL),$(ECO_DIR)/eco.log,$(ROUTE)/route.log)
# The power-recovery revision's macro clock pins must each hang on a gate of their own.
GATE_MACRO_CLOCKS := $(if $(LP_LEVEL),gated,free)

define flow_gate
	rm -rf $(1) && mkdir -p $(1)
	for session in $(GATE_SESSIONS); do corner=$${session%-*}; mode=$${session#*-}; \
	    PLATFORM_DIR=$(PLATFORM_DIR) GATE_DIR=$(1) GATE_DB=$(2) GATE_SDC=$(3)/$$(test $$mode = func && echo $(notdir $(FUNC_SDC)) || echo $$mode.sdc) GATE_CORNER=$$corner \
	    GATE_MODE=$$mode GATE_LAYOUT=$$(test $$session = slow-func && echo 1 || echo 0) \
	    GATE_SPEF=$(FINAL)/pzu_$$corner.spef ROUTE_DRC_REPORT=$(GATE_DRC_REPORT) \
	    ROUTE_LOG=$(GATE_ROUTE_LOG) GATE_MACRO_CLOCKS=$(GATE_MACRO_CLOCKS) $(CHECK_SHELL) flow/flow_gate.tcl \
	    > $(1)/$$session.log 2>&1; \
	    status=$$?; grep -h "^flow gate: " $(1)/$$session.log; \
	    echo "flow gate item: session/$$session $$(test $$status = 0 && echo pass || echo fail) exit $$status" \
	    >> $(1)/$$session.log; done
	cat $(foreach session,$(GATE_SESSIONS),$(1)/$(session).log) | grep "^flow gate item: " > $(1)/items.txt
	tclsh flow/flow_gate_tally.tcl $(1)/items.txt $(4) $(SIGNOFF_NAME) > $(1)/summary.txt; echo $$? > $(1)/status; cat $(1)/summary.txt
endef

gate_passed = test "$$(cat $(1)/status)" = 0

# The gate hangs on the final database alone, so that it never reruns the flow.
.PHONY: check-flow check-flow-selftest

FINAL_VIEWS := $(RESULTS)/6_final.odb $(FINAL)/pzu_slow.spef $(FINAL)/pzu_fast.spef

check-flow: $(FINAL_VIEWS)
	$(call flow_gate,$(GATE),$(RESULTS)/6_final.odb,constraints,signoff/pending)
	$(call gate_passed,$(GATE))

# The gate must fail on a constraint naming a missing port, an output without a delay, a net without wires and a
# stale pending row, and report a listed failure as pending. With gated macro clocks, one macro's write clock pin
# is also hung on the branch buffer that drives its gate, as a relaxed branch step would.
check-flow-selftest: $(FINAL_VIEWS)
	rm -rf $(SELFTEST)/gate_input && mkdir -p $(SELFTEST)/gate_input
	sed -e 's/get_ports dst_ready]/get_ports dst_readx]/' -e '/get_ports op_ready]/d' $(FUNC_SDC) \
	    > $(SELFTEST)/gate_input/$(notdir $(FUNC_SDC))
	! cmp -s $(FUNC_SDC) $(SELFTEST)/gate_input/$(notdir $(FUNC_SDC))
	cp constraints/shift.sdc $(SELFTEST)/gate_input/shift.sdc
	DOCTOR_DB=$(RESULTS)/6_final.odb DOCTOR_OUT=$(SELFTEST)/gate_input/unwired.odb \
	    DOCTOR_MACRO_CLOCK=$(filter gated,$(GATE_MACRO_CLOCKS)) $(CHECK_SHELL) flow/flow_gate_doctor.tcl \
	    > $(SELFTEST)/gate_input/unwire.log 2>&1 \
	    || { tail -20 $(SELFTEST)/gate_input/unwire.log; false; }
	printf '%s\n' "$(SIGNOFF_NAME)-flow/sdc/*-func  a doctored constraint" "$(SIGNOFF_NAME)-flow/routing/drc  a row with nothing to cover" \
	    > $(SELFTEST)/gate_input/pending
	$(call flow_gate,$(SELFTEST)/gate,$(SELFTEST)/gate_input/unwired.odb,$(SELFTEST)/gate_input,$(SELFTEST)/gate_input/pending)
	! $(call gate_passed,$(SELFTEST)/gate)
	grep -q "^flow gate: pending  sdc/slow-func " $(SELFTEST)/gate/summary.txt
	grep -q "^flow gate: FAIL     constrained/slow-func " $(SELFTEST)/gate/summary.txt
	grep -q "unconstrained endpoints: op_ready" $(SELFTEST)/gate/slow-func.log
	grep -q "^flow gate: FAIL     routing/unrouted .*1 of " $(SELFTEST)/gate/summary.txt
	grep -q "^flow gate: FAIL     pending row $(SIGNOFF_NAME)-flow/routing/drc " $(SELFTEST)/gate/summary.txt
	grep -q "dst_readx" $(SELFTEST)/gate/slow-func.log
	$(if $(filter gated,$(GATE_MACRO_CLOCKS)),grep -q "^flow gate: FAIL     macros/clock_gates .*1 of 64 " $(SELFTEST)/gate/summary.txt)
	@echo "check-flow-selftest: the gate failed on a missing port, an output without a delay, a net without wires" \
	    "and a stale pending row"

# project checks on the placed design; the final revision's floorplan must also match the base revision's
ifneq ($(FROM_BASE_FLOORPLAN),)
checks: check-vt check-utilization check-floorplan check-spares check-base-floorplan
else
checks: check-vt check-utilization check-floorplan check-spares
endif

.PHONY: check-base-floorplan check-base-floorplan-selftest

$(BUILD)/floorplan/pzu.def: $(RESULTS)/2_floorplan.odb
	$(call stage_def,$(BUILD)/floorplan,$(RESULTS)/2_floorplan.odb)

ifneq ($(FROM_BASE_FLOORPLAN),)
build/pzu/floorplan/pzu.def: $(BASE_RESULTS)/2_floorplan.odb
	$(call stage_def,build/pzu/floorplan,$(BASE_RESULTS)/2_floorplan.odb)
endif

check-base-floorplan: build/pzu/floorplan/pzu.def $(BUILD)/floorplan/pzu.def
	python3 scripts/compare_floorplan.py --base build/pzu/floorplan/pzu.def --revision $(BUILD)/floorplan/pzu.def

# Move one macro by a track in a copy of the floorplan.
check-base-floorplan-selftest: build/pzu/floorplan/pzu.def $(BUILD)/floorplan/pzu.def
	mkdir -p $(SELFTEST)
	sed '0,/\(fakeregfile_64x64 + FIXED ( [0-9]*\)0 /s//\18 /' $(BUILD)/floorplan/pzu.def > $(SELFTEST)/moved_macro.def
	! cmp -s $(BUILD)/floorplan/pzu.def $(SELFTEST)/moved_macro.def
	! python3 scripts/compare_floorplan.py --base build/pzu/floorplan/pzu.def --revision $(SELFTEST)/moved_macro.def
	@echo "check-base-floorplan-selftest: the match failed on a floorplan with one macro moved"

check-vt: $(NETLIST) $(CHECK_DEF)
	python3 scripts/check_vt.py $(NETLIST)
	python3 scripts/check_vt.py $(CHECK_DEF)

# Run a project check whose miss may stand in signoff/pending under a key of its own: a listed miss is reported
# and passes, and a listed row under which the check passes fails as stale.
define pending_check
	if $(1); then \
	    if grep -q "^$(2) " signoff/pending 2>/dev/null; then echo "pending: $(2) passes, so its row is stale"; exit 1; fi; \
	else \
	    grep -q "^$(2) " signoff/pending 2>/dev/null || exit 1; echo "pending: $(2) misses and is listed"; fi
endef

check-utilization: $(PLACE)/pzu.def
	$(call pending_check,$(UTILIZATION_CHECK) --def $(PLACE)/pzu.def,$(SIGNOFF_NAME)-utilization)

# The chains are stitched again after the tree, so the floorplan check traces them in that stage, and in a change
# level through the changed layout. The spare and Vt checks read the changed layout too.
CHAIN_CHECK := --chains $(CTS)/scan_chains.txt --chains-def $(if $(ECO_LEVEL),$(FINAL),$(CTS))/pzu.def
# The power-recovery revision's spare clusters are judged on the routed layout, since no later legalization may
# spread them.
CHECK_DEF := $(if $(ECO_LEVEL)$(LP_LEVEL),$(FINAL),$(PLACE))/pzu.def

check-floorplan: $(PLACE)/pzu.def $(CHECK_DEF)
	$(FLOORPLAN_CHECK) --def $(PLACE)/pzu.def --config flow/config.mk $(CHAIN_CHECK)
	$(if $(CHAIN_PENDING_LIMIT),$(call pending_check,$(FLOORPLAN_CHECK) --def $(PLACE)/pzu.def --config flow/config.mk \
	    $(CHAIN_CHECK) $(CHAIN_PENDING_LIMIT),$(SIGNOFF_NAME)-chains))

check-spares: $(CHECK_DEF)
	$(call pending_check,$(SPARES_CHECK) --def $(CHECK_DEF),$(SIGNOFF_NAME)-spares)

# Each check must fail on a doctored copy of its input.
check-floorplan-selftest: $(PLACE)/pzu.def $(CTS)/pzu.def
	mkdir -p $(SELFTEST)
	sed 's/\(fakeregfile_64x64 + FIXED ( [0-9]* [0-9]* )\) FN/\1 N/' $(PLACE)/pzu.def > $(SELFTEST)/unmirrored.def
	! $(FLOORPLAN_CHECK) --def $(SELFTEST)/unmirrored.def --config flow/config.mk $(CHAIN_CHECK)
	sed 's/^export MAX_ROUTING_LAYER = M7/export MAX_ROUTING_LAYER = M8/' flow/config.mk > $(SELFTEST)/config.mk
	! $(FLOORPLAN_CHECK) --def $(PLACE)/pzu.def --config $(SELFTEST)/config.mk $(CHAIN_CHECK)
	sed '/^chain 3 /{n;d}' $(CTS)/scan_chains.txt > $(SELFTEST)/scan_chains.txt
	! $(FLOORPLAN_CHECK) --def $(PLACE)/pzu.def --config flow/config.mk --chains $(SELFTEST)/scan_chains.txt \
	    --chains-def $(CTS)/pzu.def
	! $(FLOORPLAN_CHECK) --def $(PLACE)/pzu.def --config flow/config.mk --chains $(CTS)/scan_chains.txt
	sed 's/ DO [0-9]* BY 1 STEP 54 0 ;/ DO 2600 BY 1 STEP 54 0 ;/' $(PLACE)/pzu.def > $(SELFTEST)/wide_rows.def
	! $(UTILIZATION_CHECK) --def $(SELFTEST)/wide_rows.def
	sed 's/^    - spare_/    - unused_/' $(PLACE)/pzu.def > $(SELFTEST)/no_spares.def
	! $(UTILIZATION_CHECK) --def $(SELFTEST)/no_spares.def
	sed 's/\(- spare_channel_a_03_tie .* PLACED ( [0-9]*\)/\10/' $(PLACE)/pzu.def > $(SELFTEST)/moved_spare.def
	! $(SPARES_CHECK) --def $(SELFTEST)/moved_spare.def
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(NETLIST) > $(SELFTEST)/all_slvt.v
	! python3 scripts/check_vt.py $(SELFTEST)/all_slvt.v
	! $(COLUMN_USAGE) --def $(PLACE)/pzu.def
	@echo "selftest: every check failed on its doctored input"

# Netlists of the saved stages. They hang on the databases alone, so that asking for one never reruns the flow.
ifeq ($(ECO_LEVEL),)
$(PLACE)/pzu.v: $(PLACE)/pzu.odb
	$(call stage_netlist,$(PLACE),$(PLACE)/pzu.odb)

$(CTS)/pzu.v: $(RESULTS)/4_cts.odb
	$(call stage_netlist,$(CTS),$(RESULTS)/4_cts.odb)

$(ROUTE)/pzu.v: $(RESULTS)/5_route.odb
	$(call stage_netlist,$(ROUTE),$(RESULTS)/5_route.odb)
endif

$(FINAL)/pzu.v: $(RESULTS)/6_final.odb
	$(call stage_netlist,$(FINAL),$(RESULTS)/6_final.odb)

# The last layout netlist is that of the stage whose DEF was written last.
STAGE_DEFS := $(wildcard $(PLACE)/pzu.def $(CTS)/pzu.def $(ROUTE)/pzu.def $(FINAL)/pzu.def)
LAYOUT_STAGE := $(if $(STAGE_DEFS),$(patsubst %/,%,$(dir $(firstword $(shell ls -t $(STAGE_DEFS))))),$(PLACE))
LAYOUT_NETLIST := $(LAYOUT_STAGE)/pzu.v

# The scan shift runs on the last netlist from the tree on, whose chains the tree stage listed.
SCAN_DEFS := $(wildcard $(CTS)/pzu.def $(ROUTE)/pzu.def $(FINAL)/pzu.def)
SCAN_STAGE := $(if $(SCAN_DEFS),$(patsubst %/,%,$(dir $(firstword $(shell ls -t $(SCAN_DEFS))))),$(CTS))
SCAN_NETLIST := $(SCAN_STAGE)/pzu.v

# A change level's layout netlist is always that of its change.
ifneq ($(ECO_LEVEL),)
LAYOUT_NETLIST := $(FINAL)/pzu.v
SCAN_NETLIST := $(FINAL)/pzu.v
endif

# scan shift through every chain, unknowns after reset, equivalence with the RTL
include tools/verify.mk

# property proofs on gather control
include tools/proofs.mk

.PHONY: scan-sim scan-sim-selftest xcheck xcheck-selftest equiv equiv-synth equiv-selftest

scan-sim: $(SCAN_NETLIST) $(CTS)/scan_chains.txt $(VERIFY)/cells.v
	$(call scan_sim_check,$(SCAN_NETLIST),$(CTS)/scan_chains.txt)

scan-sim-selftest: $(SCAN_NETLIST) $(CTS)/scan_chains.txt $(VERIFY)/cells.v
	$(call scan_sim_selftest,$(SCAN_NETLIST),$(CTS)/scan_chains.txt)

xcheck: $(NETLIST) $(VERIFY)/cells.v
	$(call xcheck_check,$(NETLIST))

xcheck-selftest:
	$(call xcheck_selftest)

equiv: $(NETLIST) $(LAYOUT_NETLIST) $(VERIFY)/stages/pzu.v
	$(if $(ECO_LEVEL),$(call equiv_change_check,$(NETLIST),$(LAYOUT_NETLIST)),$(call equiv_check,$(NETLIST),$(LAYOUT_NETLIST)))

equiv-synth: $(NETLIST) $(VERIFY)/stages/pzu.v
	$(call equiv_synth_check,$(NETLIST))

equiv-selftest: $(NETLIST) $(VERIFY)/stages/pzu.v
	$(call equiv_selftest,$(NETLIST))

.PHONY: equiv-change-selftest

equiv-change-selftest: $(NETLIST) $(LAYOUT_NETLIST)
	$(call equiv_change_selftest,$(NETLIST),$(LAYOUT_NETLIST))

# Continuous integration runs its steps in order and stops at the first failure. The sign-off judges the bench, its
# mutants and coverage, and the constraints and taps of the placed design.
# After the base floorplan, which both layouts start from, three chains run side by side: the base revision's layout,
# its checks and metal-only change 1 on it; the power-recovery revision's layout and its checks; and the sign-off's
# checks of every level's sources, the early sign-off of the three levels that CI doesn't lay out, and the property
# proofs. The power-recovery layout is the longest chain, so the others wait on nothing.
# Each step prints its time and its start, counted from the start of CI.
CI_STEPS := ci-floorplan ci-chains
SIGNOFF_OUT := build/signoff
CI_SIGNOFF_CHECKS := lock,design,bench,mutants,coverage
CI_FINAL_SIGNOFF_CHECKS := lock,design,bench
CI_BASE_STEPS := check-flow layout-figures checks equiv scan-sim xcheck
# Within CI's time the power-recovery revision is laid out beside the base revision, in place of the release 1.0
# final revision, whose layout make signoff-1.0 judges. Its figures and pictures, its checks, and the steps on its
# netlist run side by side. The speed grade's layout took 21.5 minutes alone from synthesis (run r35), which would put
# CI near 26 minutes against its 22, so CI judges its sources and synthesized netlist and make signoff lays it out.
CI_NEWEST := final_lp
CI_LP_STEPS := check-flow checks
CI_LP_NETLIST_STEPS := equiv scan-sim xcheck
# The change levels' lock, design and bench, each on its patched copy, then the base revision's change on the
# database that CI routes, with the paths through it, the checks, equivalence and the scan shift.
CI_ECO_STEPS := change-paths checks equiv equiv-change-selftest scan-sim

.PHONY: ci ci-signoff ci-early ci-signoff-final ci-floorplan ci-chains ci-base ci-power-recovery ci-lp-figures \
    ci-lp-checks ci-benches ci-signoff-eco ci-base-floorplan ci-lp-synth ci-lp-layout ci-lp-early \
    ci-early-synth ci-base-layout ci-base-early ci-eco-checks ci-eco-early \
    ci-lp-netlist ci-base-beside ci-benches-beside ci-lp-early-sequence

# Run steps in turn under one name, each timed, and stop at the first that fails.
define ci_sequence
	for step in $(2); do echo "== ci: $(1) $$step"; start=$$(date +%s); \
	    $(MAKE) -j1 --no-print-directory $(3) $$step || { echo "== ci: $(1) $$step failed"; exit 1; }; \
	    echo "== ci: $(1) $$step passed in $$(( $$(date +%s) - start )) s, from $$(( start - $${CI_START:-$$start} )) s"; done
endef

ci-signoff-eco:
	for level in $(ECO_LEVELS) $(LP_LEVELS); do $(MAKE) --no-print-directory REVISION=$$level \
	    CI_SIGNOFF_CHECKS=$(CI_FINAL_SIGNOFF_CHECKS) ci-signoff || exit 1; done

ci-signoff-final:
	$(MAKE) --no-print-directory REVISION=final CI_SIGNOFF_CHECKS=$(CI_FINAL_SIGNOFF_CHECKS) ci-signoff

# The power-recovery revision's synthesis needs nothing of the base revision, so it runs beside the base floorplan.
ci-floorplan:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-base-floorplan ci-lp-synth

ci-base-floorplan:
	$(call ci_sequence,base revision,floorplan,REVISION=base)

ci-lp-synth:
	$(call ci_sequence,power-recovery revision,synth,REVISION=$(CI_NEWEST))

# The chains beside the power-recovery layout run at a lower priority, so that they take the cores it leaves.
ci-chains:
	$(MAKE) --no-print-directory -j3 --output-sync=target ci-base-beside ci-power-recovery ci-benches-beside

ci-base-beside ci-benches-beside:
	nice -n 10 $(MAKE) --no-print-directory $(@:-beside=)

# Each early sign-off reads its design while the layout or the checks go on beside it.
ci-base:
	$(call ci_sequence,base revision,place)
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-base-layout ci-base-early

ci-base-layout:
	$(call ci_sequence,base revision,layout-base $(CI_BASE_STEPS))
	$(call ci_sequence,change level eco1,final,REVISION=eco1)
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-eco-checks ci-eco-early

ci-base-early:
	$(call ci_sequence,base revision,ci-early)

ci-eco-checks:
	$(call ci_sequence,change level eco1,$(CI_ECO_STEPS),REVISION=eco1)

ci-eco-early:
	$(call ci_sequence,change level eco1,ci-early,REVISION=eco1)

# The early sign-off reads the placed design while the layout goes on from it.
ci-power-recovery:
	$(call ci_sequence,power-recovery revision,place,REVISION=$(CI_NEWEST))
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-lp-layout ci-lp-early

ci-lp-layout:
	$(call ci_sequence,power-recovery revision,layout-$(CI_NEWEST))
	$(MAKE) --no-print-directory -j3 --output-sync=target ci-lp-figures ci-lp-checks ci-lp-netlist

ci-lp-early:
	nice -n 10 $(MAKE) --no-print-directory ci-lp-early-sequence

ci-lp-early-sequence:
	$(call ci_sequence,power-recovery revision,ci-early,REVISION=$(CI_NEWEST))

ci-lp-figures:
	$(call ci_sequence,power-recovery revision,layout-figures,REVISION=$(CI_NEWEST))

ci-lp-checks:
	$(call ci_sequence,power-recovery revision,$(CI_LP_STEPS),REVISION=$(CI_NEWEST))

ci-lp-netlist:
	$(call ci_sequence,power-recovery revision,$(CI_LP_NETLIST_STEPS),REVISION=$(CI_NEWEST))

ci-benches:
	$(call ci_sequence,sources,ci-signoff ci-signoff-final ci-signoff-eco proofs proofs-selftest)
	for level in final final_eco1 final_1500; do $(call ci_sequence,revision $$level,synth ci-early-synth,REVISION=$$level) \
	    || exit 1; done

ci:
	@export CI_START=$$(date +%s); passed=0; failed=0; left=" $(CI_STEPS)"; for step in $(CI_STEPS); do \
	    left=$${left# $$step}; echo "==== ci: $$step"; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=passed; passed=$$((passed + 1)); \
	    else result=failed; failed=$$((failed + 1)); fi; \
	    echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	    if [ $$result = failed ]; then echo "ci: not run:$${left:- none}"; break; fi; done; \
	    echo "ci: $$passed passed, $$failed failed in $$(( $$(date +%s) - CI_START )) s"; test $$failed = 0

# Run some checks of the sign-off, and fail on anything short of a partial verdict.
define signoff_checks
	mkdir -p $(SIGNOFF_OUT)
	{ signoff run $(SIGNOFF_CONFIG) $(1) --out $(2); echo $$? > $(2).status; } 2>&1 | tee $(2).log
	test "$$(cat $(2).status)" = 0
	tail -1 $(2).log | grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)"
endef

ci-signoff:
	$(call signoff_checks,--only $(CI_SIGNOFF_CHECKS),$(SIGNOFF_OUT)/$(SIGNOFF_NAME)_ci)

# The early sign-off of each level: a laid-out level on its placed design, a change level on its changed routed
# design (its placement is its parent's, whose netlist lacks the change), and a level that CI doesn't lay out on its
# synthesized netlist, where taps are not judged.
CI_EARLY_INPUT := $(if $(ECO_LEVEL),$(FINAL)/pzu.def,$(PLACE)/pzu.def)

ci-early:
	$(call signoff_checks,--early $(CI_EARLY_INPUT),$(SIGNOFF_OUT)/$(SIGNOFF_NAME)_early)

ci-early-synth: $(NETLIST)
	$(call signoff_checks,--early $(NETLIST),$(SIGNOFF_OUT)/$(SIGNOFF_NAME)_early)

# The sign-off's timing must refuse a negative margin, here the port margin at the fast corner.
.PHONY: signoff-timing-selftest

signoff-timing-selftest: $(RESULTS)/6_final.odb
	mkdir -p $(SELFTEST)
	test -f $(FINAL)/pzu_fast.spef || { echo "signoff-timing-selftest: no extraction $(FINAL)/pzu_fast.spef"; exit 1; }
	! env $(foreach name,$(SIGNOFF_MARGIN_NAMES),SIGNOFF_MARGIN_$(name)=$(SIGNOFF_MARGIN_$(name))) SIGNOFF_MARGIN_PORT_FAST=-1.5 \
	    SIGNOFF_TIMING_TCL=flow/signoff_timing.tcl PLATFORM_DIR=$(PLATFORM_DIR) TIMING_DB=$(RESULTS)/6_final.odb \
	    TIMING_SPEF=$(FINAL)/pzu_fast.spef TIMING_CORNER=fast TIMING_SDC=$(FUNC_SDC) \
	    TIMING_REPORT=$(SELFTEST)/signoff_timing.rpt $(CHECK_SHELL) flow/worst_paths.tcl > $(SELFTEST)/signoff_timing.log 2>&1
	grep -q "SIGNOFF_MARGIN_PORT_FAST must be a margin in ps" $(SELFTEST)/signoff_timing.log
	@echo "signoff-timing-selftest: the sign-off's timing refused a port margin of -1.5 ps"

# The extraction margins by net class, from stage dumps of the routed database on the flow's extraction and on the
# sign-off's at both corners, held to the SIGNOFF_MARGIN_* values above. Run it after whole-signoff. Like
# worst-paths, it hangs on the routed database alone and only tests for the extractions, so it never reruns the flow.
# The dumps are taken again on every run (about 30 s), because nothing here dates the sign-off's extraction.
MARGINS := $(BUILD)/margins
MARGIN_DUMPS := flow_slow flow_fast signoff_slow signoff_fast

.PHONY: extraction-margins

$(MARGINS)/%.log: $(RESULTS)/6_final.odb FORCE
	mkdir -p $(MARGINS)
	dump=$*; corner=$${dump#*_}; \
	    spef=$$(if [ $${dump%_*} = flow ]; then echo $(FINAL)/pzu_$$corner.spef; \
	    else echo $(SIGNOFF_SPEF)/$$(test $$corner = slow && echo SS || echo FF).spef; fi); \
	    test -f $$spef || { echo "extraction-margins: no extraction $$spef"; exit 1; }; \
	    echo "extraction-margins: $$dump from $$spef"; \
	    PLATFORM_DIR=$(PLATFORM_DIR) TIMING_DB=$(RESULTS)/6_final.odb TIMING_SPEF=$$spef TIMING_CORNER=$$corner \
	    DUMP_FILE=$(MARGINS)/$$dump.stages DUMP_CLOCK_FILE=$(MARGINS)/$$dump.clocks \
	    DUMP_PATH_FILE=$(MARGINS)/$$dump.paths $(CHECK_SHELL) flow/extraction_dump.tcl > $@.part 2>&1 \
	    || { tail -20 $@.part; exit 1; }
	grep "^extraction_dump" $@.part
	test $$(grep -c "^extraction_dump: .* written to " $@.part) = 3
	mv $@.part $@

extraction-margins: $(foreach dump,$(MARGIN_DUMPS),$(MARGINS)/$(dump).log)
	$(call report_to,python3 scripts/extraction_margins.py --dumps $(MARGINS) \
	    $(foreach name,$(SIGNOFF_MARGIN_NAMES),--expect $(name)=$(SIGNOFF_MARGIN_$(name))),$(MARGINS)/table.txt)

# The margin table must fail on an unparsed line, a missing net class and an empty dump, each in a copy of the dumps.
MARGIN_FAULTS := unparsed missing_class empty

.PHONY: extraction-margins-selftest

extraction-margins-selftest: $(foreach dump,$(MARGIN_DUMPS),$(MARGINS)/$(dump).log)
	for fault in $(MARGIN_FAULTS); do folder=$(SELFTEST)/margins_$$fault; rm -rf $$folder && mkdir -p $$folder; \
	    cp $(MARGINS)/*.stages $(MARGINS)/*.clocks $(MARGINS)/*.paths $$folder/; done
	sed -i '100s/\t/ /g' $(SELFTEST)/margins_unparsed/signoff_fast.stages
	sed -i '/^port\t/d' $(SELFTEST)/margins_missing_class/*_slow.stages
	sed -i '2,$$d' $(SELFTEST)/margins_empty/flow_fast.paths
	for fault in "unparsed:unparsed line" "missing_class:no stage of class PORT" "empty:empty dump"; do \
	    folder=$(SELFTEST)/margins_$${fault%%:*}; \
	    ! python3 scripts/extraction_margins.py --dumps $$folder > $$folder.log 2>&1 || { cat $$folder.log; exit 1; }; \
	    grep "FAIL.*$${fault#*:}" $$folder.log || { cat $$folder.log; exit 1; }; done
	@echo "extraction-margins-selftest: the margin table failed on each of: $(MARGIN_FAULTS)"

# Figures of the routed layout that the sign-off does not give: utilization, SLVT share, track use over the macro
# columns, and the final stage's hold at the macro inputs, clock arrivals and skew at both corners. Then pictures.
FIGURES := $(BUILD)/figures

.PHONY: layout-figures macro-hold-floor-selftest

# The power-recovery revision's macro clock gates lie outside the path that the branch and the bank registers
# share, so its floor is the macro input hold at the fast corner with derates, and the branch's lead is a figure.
MACRO_HOLD_FLOOR := $(if $(LP_LEVEL),10)

define macro_hold_floor
	awk -v floor=$(MACRO_HOLD_FLOOR) '/^stage_report: fast, macro input hold worst / { found = 1; \
	    print "macro hold floor: worst macro input hold " $$7 " ps at the fast corner, floor " floor " ps"; \
	    if ($$7 + 0 < floor) low = 1 } /^clock_report: fast, macro branch ahead/ { lead = 1; print } \
	    END { if (!found || !lead) print "macro hold floor: FAIL, no figure"; else if (low) print "macro hold floor: FAIL"; \
	    exit !found || !lead || low }' $(1)
endef

# The floor must fail on a figure below it.
macro-hold-floor-selftest: $(FIGURES)/timing.txt
	mkdir -p $(SELFTEST)
	sed 's/\(^stage_report: fast, macro input hold worst \)[-0-9.]*/\19.9/' $(FIGURES)/timing.txt > $(SELFTEST)/low_hold.txt
	! cmp -s $(FIGURES)/timing.txt $(SELFTEST)/low_hold.txt
	! $(call macro_hold_floor,$(SELFTEST)/low_hold.txt)
	@echo "macro-hold-floor-selftest: the floor failed on a macro input hold of 9.9 ps"

# The skew of the port registers from the mean mid arrival of their clock's registers, at both corners on the flow's
# extraction, against PORT_SKEW_SHARE percent of the clk period in the level's functional constraints, so that a
# layout is judged before the sign-off. On release 2.1's routed databases with the extraction of run r32's sign-off
# it gave 33.56 ps for final_lp and 19.10 ps for eco1 at the slow corner, where that sign-off reported 33.63 and
# 19.11 ps. The flow's own extraction reads higher there (36.38 and 20.80 ps). Another routed database and
# extraction can be judged on this level's constraints, and PORT_SKEW_LIMIT (ps) replaces the share. It hangs on
# the routed database alone and only tests for its inputs, so it never reruns the flow.
PORT_SKEW_SHARE := 5
PORT_SKEW_LIMIT :=
PORT_SKEW_SDC := $(FUNC_SDC)
PORT_SKEW_DB := $(RESULTS)/6_final.odb
PORT_SKEW_SPEF_slow := $(FINAL)/pzu_slow.spef
PORT_SKEW_SPEF_fast := $(FINAL)/pzu_fast.spef
PORT_SKEW_CORNERS := slow fast
PORT_SKEW_FILE := $(FIGURES)/port_skew.txt

.PHONY: port-skew port-skew-selftest

# Judge the layout on the constraints $(1) into the figure file $(2), one session a corner, as one shell command.
define port_skew
	mkdir -p $(dir $(2)); \
	    period=$$(awk '$$1 == "create_clock" && / -name clk / { for (i = 2; i < NF; i++) if ($$i == "-period") print $$(i + 1) }' $(1)); \
	    limit=$(PORT_SKEW_LIMIT); \
	    if [ -z "$$limit" ]; then limit=$$(awk -v period="$$period" -v share=$(PORT_SKEW_SHARE) \
	    'BEGIN { if (period > 0) printf "%.2f", period * share / 100 }'); fi; \
	    if [ -z "$$limit" ]; then echo "port_skew: FAIL, no clk period in $(1)" | tee $(2); exit 1; fi; \
	    echo "port_skew: limit $$limit ps, $(if $(PORT_SKEW_LIMIT),given,$(PORT_SKEW_SHARE)% of the clk period of $$period ps in $(1))" > $(2); \
	    status=0; \
	    $(foreach corner,$(PORT_SKEW_CORNERS),log=$(basename $(2))_$(corner).log; \
	    echo "port_skew: $(corner) corner on $(PORT_SKEW_SPEF_$(corner))"; \
	    if ! PLATFORM_DIR=$(PLATFORM_DIR) TIMING_CORNER=$(corner) TIMING_DB=$(PORT_SKEW_DB) \
	    TIMING_SPEF=$(PORT_SKEW_SPEF_$(corner)) TIMING_SDC=$(1) PORT_SKEW_LIMIT=$$limit \
	    $(CHECK_SHELL) flow/port_skew.tcl > $$log 2>&1; then status=1; grep -q "^port_skew: FAIL" $$log || tail -20 $$log; fi; \
	    grep "^port_skew" $$log >> $(2); \
	    grep -qx "port_skew: $(corner), pass" $$log || status=1;) \
	    cat $(2); exit $$status
endef

port-skew:
	$(call port_skew,$(PORT_SKEW_SDC),$(PORT_SKEW_FILE))

# The check must fail on a copy of the constraints whose clk period puts the limit at 2 ps, below any figure, and on
# a missing extraction.
port-skew-selftest:
	mkdir -p $(SELFTEST)
	sed 's/^\(create_clock -name clk -period \)[0-9.]*/\140/' $(PORT_SKEW_SDC) > $(SELFTEST)/port_skew_period.sdc
	! cmp -s $(PORT_SKEW_SDC) $(SELFTEST)/port_skew_period.sdc
	! ( $(call port_skew,$(SELFTEST)/port_skew_period.sdc,$(SELFTEST)/port_skew_period.txt) )
	grep -q "^port_skew: limit 2.00 ps" $(SELFTEST)/port_skew_period.txt
	for corner in $(PORT_SKEW_CORNERS); do grep "^port_skew: FAIL, $$corner, clk, worst .* over the limit 2.00 ps" \
	    $(SELFTEST)/port_skew_period.txt || exit 1; done
	! $(MAKE) --no-print-directory port-skew PORT_SKEW_SPEF_fast=$(SELFTEST)/missing.spef \
	    PORT_SKEW_FILE=$(SELFTEST)/port_skew_missing.txt
	grep -q "^port_skew: FAIL, fast, no file for TIMING_SPEF" $(SELFTEST)/port_skew_missing.txt
	@echo "port-skew-selftest: the check failed on a clk period of 40 ps (limit 2 ps) and on a missing extraction"

# Run a report into a file and show it, keeping the report's exit status.
report_to = $(1) > $(2); status=$$?; cat $(2); exit $$status

layout-figures: $(FINAL)/pzu.gds $(FINAL)/report_fast.log
	mkdir -p $(FIGURES)
	$(call pending_check,( $(call report_to,$(UTILIZATION_CHECK) --def $(FINAL)/pzu.def --routed,$(FIGURES)/utilization.txt) ),$(SIGNOFF_NAME)-utilization)
	$(call report_to,python3 scripts/check_vt.py $(FINAL)/pzu.def,$(FIGURES)/vt.txt)
	$(call report_to,$(COLUMN_USAGE) --def $(FINAL)/pzu.def,$(FIGURES)/column_usage.txt)
	grep -h "^stage_report\|^clock_report" $(FINAL)/report_slow.log $(FINAL)/report_fast.log > $(FIGURES)/timing.txt
	cat $(FIGURES)/timing.txt
	grep -q "^stage_report: fast, macro input hold worst" $(FIGURES)/timing.txt
	grep -q "^clock_report: fast, macro branch ahead" $(FIGURES)/timing.txt
	$(if $(MACRO_HOLD_FLOOR),$(call macro_hold_floor,$(FIGURES)/timing.txt))
	$(if $(LP_LEVEL),$(call pending_check,( $(call port_skew,$(PORT_SKEW_SDC),$(PORT_SKEW_FILE)) ),$(SIGNOFF_NAME)-port-skew))
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DIR=$(FIGURES) IMAGE_DEF=$(FINAL)/pzu.def QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/final_image.tcl > $(FIGURES)/image.log 2>&1 || (tail -20 $(FIGURES)/image.log; false)
ifeq ($(GATE_MACRO_CLOCKS),gated)
	for view in "gates 0 0 122.85 245.7 0.25" "gates_detail 50 0 92 62 0.05"; do set -- $$view; \
	    PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(FINAL)/pzu.def IMAGE_AREA="$$2 $$3 $$4 $$5" IMAGE_RESOLUTION=$$6 \
	    IMAGE_FILE=$(FIGURES)/$$1.png QT_QPA_PLATFORM=offscreen openroad -exit flow/macro_gate_image.tcl \
	    > $(FIGURES)/$$1_image.log 2>&1 || { tail -20 $(FIGURES)/$$1_image.log; exit 1; }; \
	    grep "^macro_gate_image" $(FIGURES)/$$1_image.log; done
endif
ifneq ($(ECO_LEVEL),)
	PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(FINAL)/pzu.def IMAGE_NET_PATTERN='eco1_*' IMAGE_FILE=$(FIGURES)/change.png \
	    QT_QPA_PLATFORM=offscreen openroad -exit flow/change_image.tcl > $(FIGURES)/change_image.log 2>&1 \
	    || (tail -20 $(FIGURES)/change_image.log; false)
	grep "^change_image" $(FIGURES)/change_image.log
endif

# Paths through a metal-only change: each net it connects and each pin it moves, setup at the slow corner and hold
# at the fast one, in both modes, one session each. A negative slack fails.
CHANGE_SESSIONS := slow-func slow-shift fast-func fast-shift

.PHONY: change-paths

change-paths: $(FINAL)/report_fast.log
	mkdir -p $(FIGURES)
	for session in $(CHANGE_SESSIONS); do corner=$${session%-*}; mode=$${session#*-}; \
	    PLATFORM_DIR=$(PLATFORM_DIR) TIMING_CORNER=$$corner TIMING_MODE=$$mode CHANGE_DB=$(RESULTS)/6_final.odb \
	    CHANGE_SPEF=$(FINAL)/pzu_$$corner.spef CHANGE_RECIPE=$(ECO_DIR)/recipe.txt REPORT_DIR=$(FIGURES) \
	    $(CHECK_SHELL) flow/change_paths.tcl > $(FIGURES)/change_paths_$$session.log 2>&1 \
	    || { tail -20 $(FIGURES)/change_paths_$$session.log; exit 1; }; done
	grep -h "^change_paths: " $(foreach session,$(CHANGE_SESSIONS),$(FIGURES)/change_paths_$(session).log) \
	    > $(FIGURES)/change_paths.txt
	grep " worst " $(FIGURES)/change_paths.txt
	test $$(grep -c " worst " $(FIGURES)/change_paths.txt) = 4
	! grep -q "slack -\|FAIL" $(FIGURES)/change_paths.txt

# The five worst setup paths at the slow corner and hold paths at the fast one in each mode, with what makes up each,
# on the sign-off's own extraction, one session each. Run it after whole-signoff.
WORST := $(BUILD)/worst
SIGNOFF_SPEF := $(SIGNOFF_OUT)/$(SIGNOFF_NAME)/parasitics

.PHONY: worst-paths

worst-paths: $(RESULTS)/6_final.odb
	rm -rf $(WORST) && mkdir -p $(WORST)
	for session in $(CHANGE_SESSIONS); do corner=$${session%-*}; mode=$${session#*-}; \
	    spef=$(SIGNOFF_SPEF)/$$(test $$corner = slow && echo SS || echo FF).spef; \
	    test -f $$spef || { echo "worst-paths: no sign-off extraction $$spef"; exit 1; }; \
	    PLATFORM_DIR=$(PLATFORM_DIR) TIMING_DB=$(RESULTS)/6_final.odb TIMING_SPEF=$$spef TIMING_CORNER=$$corner \
	    TIMING_SDC=$$(test $$mode = func && echo $(FUNC_SDC) || echo constraints/$$mode.sdc) TIMING_REPORT=$(WORST)/$$session.rpt$(if $(SIGNOFF_TIMING_ENV), $(SIGNOFF_TIMING_ENV)) $(CHECK_SHELL) flow/worst_paths.tcl \
	    > $(WORST)/$$session.log 2>&1 || { tail -20 $(WORST)/$$session.log; exit 1; }; \
	    grep -h "^worst_paths" $(WORST)/$$session.log; done

# Worst setup at the slow corner and hold at the fast one of the paths between clk and axi_clk in functional mode,
# and the skew between the two clock pins that they leave. It runs after the sign-off's timing, on its extraction and
# in the timer that the sign-off runs, which reads some of these paths up to 13 ps wider than the layout tool's (run
# r37). The selftest drops the fast corner and must fail.
CLOCK_PIN_SKEW := $(BUILD)/clock_pin_skew

.PHONY: clock-pin-skew clock-pin-skew-selftest

clock-pin-skew: $(FINAL)/pzu.def
	rm -rf $(CLOCK_PIN_SKEW) && mkdir -p $(CLOCK_PIN_SKEW)
	for corner in slow fast; do spef=$(SIGNOFF_SPEF)/$$(test $$corner = slow && echo SS || echo FF).spef; \
	    test -f $$spef || { echo "clock-pin-skew: no sign-off extraction $$spef"; exit 1; }; \
	    PLATFORM_DIR=$(PLATFORM_DIR) TIMING_DEF=$(FINAL)/pzu.def TIMING_SPEF=$$spef TIMING_CORNER=$$corner \
	    TIMING_SDC=$(FUNC_SDC) openroad -exit -threads 4 flow/clock_pin_skew.tcl > $(CLOCK_PIN_SKEW)/$$corner.log 2>&1 \
	    || { tail -20 $(CLOCK_PIN_SKEW)/$$corner.log; exit 1; }; done
	python3 scripts/clock_pin_skew.py $(CLOCK_PIN_SKEW)/slow.log $(CLOCK_PIN_SKEW)/fast.log | tee $(CLOCK_PIN_SKEW)/skew.txt

clock-pin-skew-selftest:
	test -f $(CLOCK_PIN_SKEW)/slow.log || { echo "clock-pin-skew-selftest: run make clock-pin-skew first"; exit 1; }
	! python3 scripts/clock_pin_skew.py $(CLOCK_PIN_SKEW)/slow.log
	@echo "clock-pin-skew-selftest: the slow corner alone fails, as it must"

# Every setup endpoint at the slow corner in functional mode below ENDPOINT_SLACK_MAX ps, with its units and path
# kind, and the worst path of each group, on the level's routed database and the flow's extraction. Another routed
# database and extraction can be timed on this level's constraints, as the speed grade's work list was on final_lp's.
ENDPOINTS := $(BUILD)/endpoints
ENDPOINT_DB ?= $(RESULTS)/6_final.odb
ENDPOINT_SPEF ?= $(FINAL)/pzu_slow.spef
ENDPOINT_SLACK_MAX ?= 0

.PHONY: endpoint-table

endpoint-table:
	mkdir -p $(ENDPOINTS)
	for input in $(ENDPOINT_DB) $(ENDPOINT_SPEF); do test -f $$input || { echo "endpoint-table: no $$input"; exit 1; }; done
	PLATFORM_DIR=$(PLATFORM_DIR) TIMING_DB=$(ENDPOINT_DB) TIMING_SPEF=$(ENDPOINT_SPEF) TIMING_CORNER=slow \
	    TIMING_SDC=$(FUNC_SDC) ENDPOINT_SLACK_MAX=$(ENDPOINT_SLACK_MAX) ENDPOINT_TABLE=$(ENDPOINTS)/slow_func.csv \
	    ENDPOINT_REPORT=$(ENDPOINTS)/slow_func.rpt$(if $(SIGNOFF_TIMING_ENV), $(SIGNOFF_TIMING_ENV)) $(CHECK_SHELL) \
	    flow/endpoint_table.tcl > $(ENDPOINTS)/slow_func.log 2>&1 || { tail -20 $(ENDPOINTS)/slow_func.log; exit 1; }
	grep "^endpoint_table: .* endpoints below" $(ENDPOINTS)/slow_func.log
	python3 scripts/endpoint_groups.py $(ENDPOINTS)/slow_func.csv | tee $(ENDPOINTS)/groups.txt

# The whole sign-off from a clean build, then the project's own checks. Every step runs once the layout is built,
# and the target fails unless each passes and the sign-off's verdict is SIGNOFF PASS.
SIGNOFF_STEPS := final whole-signoff check-flow checks layout-figures $(if $(ECO_LEVEL),change-paths) \
    $(if $(LP_LEVEL),worst-paths) equiv scan-sim \
    xcheck

.PHONY: signoff signoff-1.1 signoff-1.0 revision-signoff layouts whole-signoff

# Release 3.0: the base revision with change 1, the power-recovery revision and its speed grade at 1,500 MHz. The
# base floorplan comes first, since the final revisions start from it, then the two release 1.0 layouts (the parent
# of eco1, and the start of the frozen tables) and the two power-recovery layouts, three at a time, then each level's
# sign-off and checks in turn.
RELEASE_LEVELS := eco1 final_lp final_1500

signoff:
	@$(MAKE) --no-print-directory REVISION=base floorplan
	@$(MAKE) --no-print-directory -j3 -k layouts layout-final_lp layout-final_1500 \
	    || echo "signoff: a layout failed; its revision stops at its first step"
	@failed=""; for revision in $(RELEASE_LEVELS); do echo "==== signoff: revision $$revision"; \
	    $(MAKE) --no-print-directory REVISION=$$revision revision-signoff || failed="$$failed $$revision"; done; \
	    echo "signoff: revisions failed:$${failed:- none}"; test -z "$$failed"

# Release 1.1: the change levels of both release 1.0 revisions.
signoff-1.1:
	@$(MAKE) --no-print-directory REVISION=base floorplan
	@$(MAKE) --no-print-directory -j2 -k layouts || echo "signoff: a layout failed; its revision stops at its first step"
	@failed=""; for revision in $(ECO_LEVELS); do echo "==== signoff: revision $$revision"; \
	    $(MAKE) --no-print-directory REVISION=$$revision revision-signoff || failed="$$failed $$revision"; done; \
	    echo "signoff: revisions failed:$${failed:- none}"; test -z "$$failed"

# The two revisions of release 1.0 as they were released.
signoff-1.0:
	@$(MAKE) --no-print-directory REVISION=base floorplan
	@$(MAKE) --no-print-directory -j2 -k layouts || echo "signoff: a layout failed; its revision stops at its first step"
	@failed=""; for revision in base final; do echo "==== signoff: revision $$revision"; \
	    $(MAKE) --no-print-directory REVISION=$$revision revision-signoff || failed="$$failed $$revision"; done; \
	    echo "signoff: revisions failed:$${failed:- none}"; test -z "$$failed"

layouts: layout-base layout-final

layout-%:
	$(MAKE) -j1 --no-print-directory REVISION=$* final > build/layout_$*.log 2>&1 || { tail -30 build/layout_$*.log; exit 1; }
	@echo "layouts: revision $* built, log in build/layout_$*.log"

revision-signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do echo "==== signoff: $(REVISION) $$step"; start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=passed; else result=failed; failed="$$failed $$step"; fi; \
	    echo "signoff: $(REVISION) $$step $$result in $$(( $$(date +%s) - start )) s"; \
	    if [ $$step = final ] && [ $$result = failed ]; then break; fi; done; \
	    echo "signoff: $(REVISION) failed:$${failed:- none}"; test -z "$$failed"

whole-signoff: $(FINAL)/pzu.gds $(FINAL)/report_fast.log
	mkdir -p $(SIGNOFF_OUT)
	{ signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT)/$(SIGNOFF_NAME); \
	    echo $$? > $(SIGNOFF_OUT)/$(SIGNOFF_NAME).status; } 2>&1 | tee $(SIGNOFF_OUT)/$(SIGNOFF_NAME).log
	tail -1 $(SIGNOFF_OUT)/$(SIGNOFF_NAME).log | grep -q "^SIGNOFF PASS"

# Hand-off views: GDS, abstract LEF, a timing model and SPEF for each corner, netlist and constraints. Each corner's
# model is written in a session of its own, from the functional constraints without the input drivers.
VIEWS := $(BUILD)/views

.PHONY: views revision-views

views:
	for revision in base final $(ECO_LEVELS) $(LP_LEVELS); do $(MAKE) --no-print-directory REVISION=$$revision revision-views \
	    || exit 1; done

revision-views: $(FINAL)/pzu.gds $(FINAL)/report_fast.log
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	grep -v "^set_driving_cell" $(FUNC_SDC) > $(VIEWS)/view_constraints.sdc
	for corner in slow fast; do PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(VIEWS) VIEW_CORNER=$$corner \
	    VIEW_DB=$(RESULTS)/6_final.odb VIEW_SDC=$(VIEWS)/view_constraints.sdc VIEW_SPEF=$(FINAL)/pzu_$$corner.spef \
	    $(LAYOUT_SHELL) flow/write_views.tcl > $(VIEWS)/views_$$corner.log 2>&1 || { tail -20 $(VIEWS)/views_$$corner.log; exit 1; }; \
	    cp $(FINAL)/pzu_$$corner.spef $(VIEWS)/pzu_$$corner.spef; done
	cp $(FINAL)/pzu.gds $(FINAL)/pzu.def $(VIEWS)/
	cp $(FUNC_SDC) $(VIEWS)/pzu_func.sdc
	cp constraints/shift.sdc $(VIEWS)/pzu_shift.sdc
	ls $(VIEWS)

