# Scan shift, unknowns after reset and equivalence

VERIFY = $(BUILD)/verify
SIMULATE = poppy sim --seed 1 --threads 4 +incdir+$(abspath $(SOURCE))/tests
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
NETLIST_SIM_FILES = $(VERIFY)/cells.v $(SOURCE)/tb/models/fakeregfile_64x64.sv
# The bench's models, and the strong clock gate that the power-recovery revision's macro gates instantiate.
RTL_SIM_FILES = $(SOURCE)/tb/models/ICGx1_ASAP7_75t_L.sv $(SOURCE)/tb/models/fakeregfile_64x64.sv \
    $(SOURCE)/tests/xcheck/ICGx8DC_ASAP7_75t_L.sv

# Rename the kit's typical cell models for the LVT and SLVT cells, in the build folder only. Their function is the
# same at every Vt, and the guards around their primitives let both copies stand in one run.
$(VERIFY)/cells.v:
	mkdir -p $(VERIFY)
	for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v \
	    $(CELL_MODELS)/empty.v; done > $@

# Run one simulation in its own folder, which also holds its include files.
# The log keeps the warnings; the screen gets the progress lines.
define simulate
	printf '%s\n' $(abspath $(2)) > $(1)/files.f
	cd $(1) && { $(SIMULATE) $(3) -f files.f; echo $$? > status; } 2>&1 | tee sim.log | grep -v warning || true
endef

simulation_passed = { test "$$(cat $(1)/status)" = 0 && grep -q '^$(2)' $(1)/sim.log; }

# scan shift through every chain of a layout netlist
define scan_sim
	rm -rf $(3) && mkdir -p $(3)
	python3 $(SOURCE)/tests/scan/scan_probes.py $(2) $(3)/scan_probes.svh
	$(call simulate,$(3),$(NETLIST_SIM_FILES) $(1) $(SOURCE)/tests/scan/scan_shift_tb.sv,-nospecify +define+PZU_SCAN_TEST +incdir+. --top scan_shift_tb)
endef

define scan_sim_check
	$(call scan_sim,$(1),$(2),$(VERIFY)/scan)
	$(call simulation_passed,$(VERIFY)/scan,SCAN SHIFT PASS)
endef

# Swap the first two flops of chain 3 in a copy of the list.
define scan_sim_selftest
	mkdir -p $(VERIFY)/scan_selftest_list
	awk '/^chain 3 /{print; swap = 1; next} swap == 1 {held = $$0; swap = 2; next} \
	    swap == 2 {print; print held; swap = 0; next} {print}' $(2) > $(VERIFY)/scan_selftest_list/scan_chains.txt
	! cmp -s $(2) $(VERIFY)/scan_selftest_list/scan_chains.txt
	$(call scan_sim,$(1),$(VERIFY)/scan_selftest_list/scan_chains.txt,$(VERIFY)/scan_selftest)
	! $(call simulation_passed,$(VERIFY)/scan_selftest,SCAN SHIFT PASS)
	grep -q "^scan_shift: chain 3 flop at position 0" $(VERIFY)/scan_selftest/sim.log
	@echo "scan-sim-selftest: the shift run failed on a chain list with two flops swapped"
endef

# unknowns after reset, on the RTL and on the synthesized netlist
define xcheck_run
	rm -rf $(1) && mkdir -p $(1)
	$(call simulate,$(1),$(2) $(SOURCE)/tests/xcheck/xcheck_tb.sv,$(3) --top xcheck_tb)
endef

define xcheck_check
	$(call xcheck_run,$(VERIFY)/xcheck_rtl,$(RTL_FILES) $(RTL_SIM_FILES),)
	$(call xcheck_run,$(VERIFY)/xcheck_synth,$(NETLIST_SIM_FILES) $(1),-nospecify)
	rtl=pass; netlist=pass; \
	    $(call simulation_passed,$(VERIFY)/xcheck_rtl,XCHECK PASS) || rtl=fail; \
	    $(call simulation_passed,$(VERIFY)/xcheck_synth,XCHECK PASS) || netlist=fail; \
	    echo "xcheck: RTL $$rtl, synthesized netlist $$netlist"; test $$rtl$$netlist = passpass
endef

# Leave the AXI write response unreset in a copy of the RTL.
define xcheck_selftest
	rm -rf $(VERIFY)/xcheck_selftest_rtl && mkdir -p $(VERIFY)/xcheck_selftest_rtl
	cp $(RTL_FILES) $(VERIFY)/xcheck_selftest_rtl/
	sed -i '/write_error <= 1.b0;/d' $(VERIFY)/xcheck_selftest_rtl/pzu_axi_regs.sv
	! cmp -s $(RTL_DIR)/pzu_axi_regs.sv $(VERIFY)/xcheck_selftest_rtl/pzu_axi_regs.sv
	$(call xcheck_run,$(VERIFY)/xcheck_selftest,$(addprefix $(VERIFY)/xcheck_selftest_rtl/,$(notdir $(RTL_FILES))) \
	    $(RTL_SIM_FILES),)
	! $(call simulation_passed,$(VERIFY)/xcheck_selftest,XCHECK PASS)
	grep -q "^xcheck: unknown after edge .* axi_bresp" $(VERIFY)/xcheck_selftest/sim.log
	@echo "xcheck-selftest: the reset run failed on an unreset write response"
endef

# Equivalence against the RTL
EQUIVALENCE_LIBS = $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
    $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))) \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
comma := ,
empty :=
space := $(empty) $(empty)

# Synthesize again with the inner stages, which guide the checker through the layout netlists. They describe the
# flow's netlist only if this one comes out byte for byte the same, so compare the two.
$(VERIFY)/stages/pzu.v: $(NETLIST)
	rm -rf $(VERIFY)/stages && mkdir -p $(VERIFY)/stages
	sed 's/^synthesize$$/synthesize -stages $$out\/stages/' tools/synth.tcl > $(VERIFY)/stages/synth.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(VERIFY)/stages NUM_CORES=4 SDC_FILE=$(FUNC_SDC) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	    RTL_FILES="$(RTL_FILES)" gatesyn $(VERIFY)/stages/synth.tcl > $(VERIFY)/stages/synth.log 2>&1 \
	    || { tail -20 $(VERIFY)/stages/synth.log; false; }
	test -f $(VERIFY)/stages/stages/ladder.txt
	cmp $(NETLIST) $@

# Take scan_out off a copy of a layout netlist, as the reference takes it off the RTL.
DROP_SCAN_OUT = sed -e '/^    scan_out,$$/d' -e 's/^ output \[15:0\] scan_out;$$/ wire [15:0] scan_out;/'

# The checker refuses a path through a link and inputs beside its job, so it runs in the real folder on in/.
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	gatesyn ref --top pzu $(addprefix --lib ,$(EQUIVALENCE_LIBS)) $(4) -o $(2)/in/ref.v \
	    --findings $(2)/in/ref.findings $(RTL_FILES) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; false; }
	$(5) $(1) > $(2)/in/net.v
	cp -r $(VERIFY)/stages/stages $(2)/in/stages
	sed 's#@LIBERTY@#$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBS)))#' $(3) > $(2)/job.yaml
	cd $$(realpath $(2)) && start=$$(date +%s) && { eqcheck --config job.yaml; echo $$? > status; } 2>&1 \
	    | tee eqcheck.out | grep -v "^\[" || true; \
	    echo "equivalence: $(1), exit $$(cat status), $$(( $$(date +%s) - start )) s" | tee -a eqcheck.out
	grep -h "Verdict" $(2)/eqcheck.out | cut -c1-400
endef

equivalence_passed = { test "$$(cat $(1)/status)" = 0; }

# the synthesized netlist alone
define equiv_synth_check
	$(call equivalence,$(1),$(VERIFY)/equiv_synth,tools/eqcheck/netlist.yaml,,cat)
	$(call equivalence_passed,$(VERIFY)/equiv_synth) || { echo "equiv: synthesized netlist not proved"; exit 1; }
	echo "equiv: synthesized netlist proved"
endef

define equiv_check
	$(call equivalence,$(1),$(VERIFY)/equiv_synth,tools/eqcheck/netlist.yaml,,cat)
	$(call equivalence,$(2),$(VERIFY)/equiv_layout,tools/eqcheck/layout.yaml,--remove-port scan_out,$(DROP_SCAN_OUT))
	synthesized=proved; layout=proved; \
	    $(call equivalence_passed,$(VERIFY)/equiv_synth) || synthesized="not proved"; \
	    $(call equivalence_passed,$(VERIFY)/equiv_layout) || layout="not proved"; \
	    echo "equiv: synthesized netlist $$synthesized, $(2) $$layout"; test "$$synthesized$$layout" = provedproved
endef

# A metal-only change keeps its parent's synthesis in all but the changed cones, so neither the RTL nor the inner
# stages of the changed RTL guide the checker through it (600 s without a verdict, run r24). The change's layout
# netlist is compared with the changed RTL's synthesized netlist instead, and that netlist with the RTL, which
# together give the layout against the RTL.
DROP_SCAN_OUT_SYNTH = sed -e 's/^    scan_in, scan_out);$$/    scan_in);/' -e 's/^  output \[15:0\] scan_out;$$/  wire [15:0] scan_out;/'

define equiv_change_check
	$(call equivalence,$(1),$(VERIFY)/equiv_synth,tools/eqcheck/netlist.yaml,,cat)
	rm -rf $(VERIFY)/equiv_change && mkdir -p $(VERIFY)/equiv_change/in
	$(DROP_SCAN_OUT_SYNTH) $(1) > $(VERIFY)/equiv_change/in/ref.v
	! grep -q "output .* scan_out;" $(VERIFY)/equiv_change/in/ref.v
	cp $(VERIFY)/equiv_synth/in/ref.v.boxes $(VERIFY)/equiv_change/in/ref.v.boxes
	$(DROP_SCAN_OUT) $(2) > $(VERIFY)/equiv_change/in/net.v
	sed 's#@LIBERTY@#$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBS)))#' tools/eqcheck/change.yaml \
	    > $(VERIFY)/equiv_change/job.yaml
	cd $$(realpath $(VERIFY)/equiv_change) && start=$$(date +%s) && { eqcheck --config job.yaml; echo $$? > status; } 2>&1 \
	    | tee eqcheck.out | grep -v "^\[" || true; \
	    echo "equivalence: $(2) against $(1), exit $$(cat status), $$(( $$(date +%s) - start )) s" | tee -a eqcheck.out
	grep -h "Verdict" $(VERIFY)/equiv_change/eqcheck.out | cut -c1-400
	synthesized=proved; layout=proved; \
	    $(call equivalence_passed,$(VERIFY)/equiv_synth) || synthesized="not proved"; \
	    $(call equivalence_passed,$(VERIFY)/equiv_change) || layout="not proved"; \
	    echo "equiv: synthesized netlist $$synthesized against the RTL, $(2) $$layout against it"; \
	    test "$$synthesized$$layout" = provedproved
endef

# Turn the inverter that drives FAULT.VALID's new input in a copy of the change's layout netlist into a buffer.
define equiv_change_selftest
	mkdir -p $(VERIFY)/equiv_change_selftest_netlist
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	    cells = re.findall(r'INVx[12]_ASAP7_75t_L (\S+) \(\.A\([^)]*\)\s*,\s*\.Y\(eco1_valid_next\)\)', text); \
	    assert len(cells) == 1, cells; \
	    open(sys.argv[2], 'w').write(re.sub(r'INVx([12])_ASAP7_75t_L ' + re.escape(cells[0]) + ' ', \
	    r'BUFx2_ASAP7_75t_L ' + cells[0].replace(chr(92), chr(92) * 2) + ' ', text))" \
	    $(2) $(VERIFY)/equiv_change_selftest_netlist/pzu.v
	! cmp -s $(2) $(VERIFY)/equiv_change_selftest_netlist/pzu.v
	$(call equiv_change_check,$(1),$(VERIFY)/equiv_change_selftest_netlist/pzu.v) && exit 1 || true
	! $(call equivalence_passed,$(VERIFY)/equiv_change)
	@echo "equiv-change-selftest: the change's netlist with its FAULT.VALID inverter made a buffer was not proved"
endef

# Turn the first AND2 of a copy of the synthesized netlist into an OR2.
define equiv_selftest
	mkdir -p $(VERIFY)/equiv_selftest_netlist
	sed '0,/ AND2x2_ASAP7_75t_L /s// OR2x2_ASAP7_75t_L /' $(1) > $(VERIFY)/equiv_selftest_netlist/pzu.v
	! cmp -s $(1) $(VERIFY)/equiv_selftest_netlist/pzu.v
	$(call equivalence,$(VERIFY)/equiv_selftest_netlist/pzu.v,$(VERIFY)/equiv_selftest,tools/eqcheck/netlist.yaml,,cat)
	! $(call equivalence_passed,$(VERIFY)/equiv_selftest)
	@echo "equiv-selftest: the netlist with one gate changed was not proved"
endef
