# Property proofs on gather control

PROOFS = build/proofs
PROOF_LIBS = $(foreach group,INVBUF SIMPLE AO OA SEQ, \
    $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib*)))
PROOF_LIBERTY = $(subst $(space),$(comma) ,$(strip $(PROOF_LIBS)))
PROOF_SOURCES = $(abspath rtl/pzu_pkg.sv rtl/pzu_clock_gate.sv)
PROOF_BUDGET = 300
comma := ,
empty :=
space := $(empty) $(empty)

# Run one equivalence job in its own folder and keep its exit code.
# The checker refuses a path through a link and inputs beside its job, so it runs in the real folder on in/.
define proof_job
	@cd $$(realpath $(1)) && start=$$(date +%s) && { eqcheck --config job.yaml; echo $$? > status; } > eqcheck.out 2>&1; \
	    echo $$(( $$(date +%s) - start )) > seconds; grep -h "Verdict" eqcheck.out | sed 's/.*Verdict: //' | cut -c1-160
endef

# Build one side of a proof: gather control, changed by a patch or not, as RTL reference and as netlist, and prove
# the netlist against the reference.
define proof_side
	@mkdir -p $(1)/rtl $(1)/in
	@cp rtl/pzu_gather_ctrl.sv $(1)/rtl/
	@$(if $(3),patch -s -p1 -d $(1) < tests/proofs/$(3) && ! cmp -s rtl/pzu_gather_ctrl.sv $(1)/rtl/pzu_gather_ctrl.sv)
	@gatesyn ref --top $(2) $(addprefix --lib ,$(PROOF_LIBS)) -o $(1)/in/ref.v --findings $(1)/in/ref.findings \
	    $(PROOF_SOURCES) $(abspath $(1))/rtl/pzu_gather_ctrl.sv > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; false; }
	@! grep -E "^(x|z|undriven|latch|async|stop) " $(1)/in/ref.findings
	@PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/proofs_synth.tcl $(2) $(1)/in/net.v $(PROOF_SOURCES) \
	    $(abspath $(1))/rtl/pzu_gather_ctrl.sv > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; false; }
	@sed -e 's#@LIBERTY@#$(PROOF_LIBERTY)#' -e 's#@TOP@#$(2)#' tools/eqcheck/proof_link.yaml > $(1)/job.yaml
	@echo "proof $(notdir $(patsubst %/,%,$(dir $(1)))): $(notdir $(1)) netlist against its RTL"
	$(call proof_job,$(1))
endef

# Prove gather control changed by a patch equal to the original at the outputs of a top, from reset.
# $(1) name, $(2) top, $(3) patch
define proof
	@rm -rf $(PROOFS)/$(1) && mkdir -p $(PROOFS)/$(1)/proof/in
	$(call proof_side,$(PROOFS)/$(1)/original,$(2),)
	$(call proof_side,$(PROOFS)/$(1)/changed,$(2),$(3))
	@cp $(PROOFS)/$(1)/original/in/net.v $(PROOFS)/$(1)/proof/in/original.v
	@cp $(PROOFS)/$(1)/changed/in/net.v $(PROOFS)/$(1)/proof/in/changed.v
	@sed -e 's#@LIBERTY@#$(PROOF_LIBERTY)#' -e 's#@TOP@#$(2)#' -e 's#@BUDGET@#$(PROOF_BUDGET)#' tools/eqcheck/proof.yaml \
	    > $(PROOFS)/$(1)/proof/job.yaml
	@echo "proof $(1): original against $(3) at the outputs of $(2), from reset"
	$(call proof_job,$(PROOFS)/$(1)/proof)
	@cd $(PROOFS)/$(1) && echo "proof $(1): exits $$(cat original/status) $$(cat changed/status) $$(cat proof/status)" \
	    "(netlists against their RTL, then the proof), proof $$(cat proof/seconds) s" | tee summary
endef

# Exit 0 on both links and on the proof; 1 on the proof alone for a selftest, which then holds a difference trace.
proof_exits = $$(cat $(PROOFS)/$(1)/original/status $(PROOFS)/$(1)/changed/status $(PROOFS)/$(1)/proof/status | tr -d '\n')
proof_passed = test "$(call proof_exits,$(1))" = 000
proof_failed = test "$(call proof_exits,$(1))" = 001 && test -s $(PROOFS)/$(1)/proof/difference.vcd

# The read row proof needs facts about registers behind clock gates, which the equivalence checker cannot take
# as hints, so it runs as an induction on the open formal tools (SymbiYosys with z3). The check patch adds the
# changed read plan beside the original one, the check of every A row issued for a read, and the facts.
# $(1) name, $(2) edit of the checked unit, $(3) edit of the job
define read_row_proof
	@rm -rf $(PROOFS)/$(1) && mkdir -p $(PROOFS)/$(1)/rtl
	@cp rtl/pzu_gather_ctrl.sv $(PROOFS)/$(1)/rtl/
	@patch -s -p1 -d $(PROOFS)/$(1) < tests/proofs/read_row_check.patch
	@sed -e '' $(2) $(PROOFS)/$(1)/rtl/pzu_gather_ctrl.sv > $(PROOFS)/$(1)/pzu_gather_ctrl.sv
	@sed -e '' $(3) tests/proofs/read_row.sby > $(PROOFS)/$(1)/read_row.sby
	@cp rtl/pzu_pkg.sv rtl/pzu_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv tests/proofs/read_row_top.v $(PROOFS)/$(1)/
	@echo "proof $(1): read rows issued while their bank reads against the changed plan, from reset, $$(grep ^mode $(PROOFS)/$(1)/read_row.sby)"
	@cd $(PROOFS)/$(1) && start=$$(date +%s) && { timeout 600 sby -f read_row.sby > sby.out 2>&1; echo $$? > status; }; \
	    echo $$(( $$(date +%s) - start )) > seconds; grep -h "DONE\|failed assertion" sby.out | sed 's/.*\] //'
	@cd $(PROOFS)/$(1) && echo "proof $(1): exit $$(cat status), $$(cat seconds) s" | tee summary
endef

.PHONY: proofs proofs-selftest proof-read-row proof-select-reset proof-selftest-read-row proof-selftest-select-reset

proofs: proof-read-row proof-select-reset
	@proved=yes; \
	    test "$$(cat $(PROOFS)/read_row/status)$$(cat $(PROOFS)/read_row_reach/status)" = 00 || proved=no; \
	    $(call proof_passed,select_reset) || proved=no; \
	    cat $(PROOFS)/read_row/summary $(PROOFS)/read_row_reach/summary $(PROOFS)/select_reset/summary; \
	    echo "proofs: every proof proved: $$proved"; test $$proved = yes

# the row sum's bit 3 stuck at 0 in the A stream's read plan, and a run that reaches an A beat reading a B' slot
proof-read-row:
	$(call read_row_proof,read_row,,)
	@test "$$(cat $(PROOFS)/read_row/status)" = 0 || echo "proof read_row: not proved"
	$(call read_row_proof,read_row_reach,,-e "s/mode prove/mode cover/" -e "s/depth 6/depth 30/")
	@test "$$(cat $(PROOFS)/read_row_reach/status)" = 0 || echo "proof read_row_reach: the checked case was not reached"

# every output, against bit 3 of the candidate stage's A byte count set in reset
proof-select-reset:
	$(call proof,select_reset,pzu_gather_ctrl,select_reset_bit3.patch)
	@$(call proof_passed,select_reset) || echo "proof select_reset: not proved"

proofs-selftest: proof-selftest-read-row proof-selftest-select-reset
	@echo "proofs-selftest: both proofs failed on a change that is seen, each with a trace"

# The same check on the B stream, with the row sum's bit 0 stuck, which B' reads of odd rows see. The search
# runs as a bounded one, so that it ends with a trace.
SELFTEST_ROW_EDIT = -e "s/row\[b\]\[3\] = 1'b0;/row[b][0] = 1'b0;/" \
    -e "s/read_plan(operation$(comma) head_a$(comma) 1'b1)/read_plan(operation$(comma) head_b$(comma) 1'b1)/" \
    -e "s/issue_a && !rst/issue_b \&\& !rst/" -e "s/plan_a\.\(enable\|row\)\[b\]/plan_b.\1[b]/g"
SELFTEST_ROW_JOB = -e "s/mode prove/mode bmc/" -e "s/depth 6/depth 24/"

proof-selftest-read-row:
	$(call read_row_proof,selftest_read_row,$(SELFTEST_ROW_EDIT),$(SELFTEST_ROW_JOB))
	@! cmp -s $(PROOFS)/selftest_read_row/rtl/pzu_gather_ctrl.sv $(PROOFS)/selftest_read_row/pzu_gather_ctrl.sv
	@test "$$(cat $(PROOFS)/selftest_read_row/status)" = 2 && test -s $(PROOFS)/selftest_read_row/read_row/engine_0/trace.vcd

# bit 2 of the same reset value, which the byte codes load in the second reset cycle
proof-selftest-select-reset:
	$(call proof,selftest_select_reset,pzu_gather_ctrl,select_reset_bit2.patch)
	@$(call proof_failed,selftest_select_reset)
