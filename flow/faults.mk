FAULT_BUILD := $(FLOW_BUILD)/faults

.PHONY: backend-checks-fail

# bad inputs, made from the final database and netlist
$(FAULT_BUILD)/bypassed_flop.v: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/scan_chains.txt tests/cases/break_netlist.py
	@mkdir -p $(@D)
	python3 tests/cases/break_netlist.py chain $(FLOW_BUILD)/final.v $@ --chains $(FLOW_BUILD)/scan_chains.txt

$(FAULT_BUILD)/unknown_reset.v: $(FLOW_BUILD)/final.odb tests/cases/break_netlist.py
	@mkdir -p $(@D)
	python3 tests/cases/break_netlist.py reset $(FLOW_BUILD)/final.v $@

$(FAULT_BUILD)/slow_clock_branch.odb: $(FLOW_BUILD)/final.odb tests/cases/slow_clock_branch.tcl constraints/func.sdc $(FLOW_LIB)
	@mkdir -p $(@D)
	$(call flow_run,faults/slow_clock_branch,$(FLOW_ENV) FAULT_INPUT=$< FAULT_OUTPUT=$@ $(FLOW_OPENROAD) tests/cases/slow_clock_branch.tcl)
	@grep '^slow_clock_branch:' $(FAULT_BUILD)/slow_clock_branch.log

$(FAULT_BUILD)/all_slvt.odb: $(FLOW_BUILD)/final.odb tests/cases/all_slvt.tcl
	@mkdir -p $(@D)
	$(call flow_run,faults/all_slvt,env FAULT_INPUT=$< FAULT_OUTPUT=$@ openroad -exit -no_init tests/cases/all_slvt.tcl)
	@grep '^all_slvt:' $(FAULT_BUILD)/all_slvt.log

$(FAULT_BUILD)/lowered_spine.odb: $(FLOW_BUILD)/final.odb tests/cases/lower_spine.tcl
	@mkdir -p $(@D)
	$(call flow_run,faults/lowered_spine,env FAULT_INPUT=$< FAULT_OUTPUT=$@ openroad -exit -no_init tests/cases/lower_spine.tcl)
	@grep '^lower_spine:' $(FAULT_BUILD)/lowered_spine.log

# A check counts as caught only when it exits with an error and prints the verdict that
# its fault must cause. A pass, a crash or a failure for another reason (a missing file,
# an unreadable database) fails the target.
define fault_caught
$(2) > $(FAULT_BUILD)/$(1).log 2>&1; \
status=$$?; \
verdict=$$(grep -m 1 -E '$(3)' $(FAULT_BUILD)/$(1).log); \
if [ $$status -eq 0 ] || [ -z "$$verdict" ]; then \
  tail -n 20 $(FAULT_BUILD)/$(1).log; \
  echo "backend-checks-fail: $(1) did not fail on its fault, see $(FAULT_BUILD)/$(1).log"; \
  exit 1; \
fi; \
echo "caught $$verdict"
endef

# Verdicts with a comma are passed in variables, which the call does not split.
FAULT_SCAN_VERDICT := ^scan_shift_sim: FAIL, [0-9]+ errors
FAULT_RESET_VERDICT := ^reset_xcheck: FAIL, [0-9]+ unknown control outputs
FAULT_VT_VERDICT := ^vt_share: FAIL, SLVT
FAULT_LAYER_VERDICT := ^  clkspine_net_0 runs 20.0 um on M4

# each of the project's own checks on its bad input
backend-checks-fail: $(FAULT_BUILD)/bypassed_flop.v $(FAULT_BUILD)/unknown_reset.v $(FAULT_BUILD)/slow_clock_branch.odb $(FAULT_BUILD)/all_slvt.odb \
  $(FAULT_BUILD)/lowered_spine.odb
	@$(call fault_caught,clock_layers,openroad -python -exit -no_splash -threads 1 scripts/check_clock_layers.py \
	  $(FAULT_BUILD)/lowered_spine.odb,$(FAULT_LAYER_VERDICT))
	@$(call fault_caught,scan_shift_sim,scripts/scan_shift_sim --netlist $(FAULT_BUILD)/bypassed_flop.v \
	  --chains $(FLOW_BUILD)/scan_chains.txt --work $(FAULT_BUILD)/scan_shift_sim,$(FAULT_SCAN_VERDICT))
	@$(call fault_caught,reset_xcheck,scripts/reset_xcheck --netlist $(FAULT_BUILD)/unknown_reset.v \
	  --work $(FAULT_BUILD)/reset_xcheck,$(FAULT_RESET_VERDICT))
	@$(call fault_caught,clock_report_SS,$(FLOW_ENV) CLOCK_REPORT_DB=$(FAULT_BUILD)/slow_clock_branch.odb \
	  CLOCK_REPORT_CORNER=SS openroad -exit -no_init scripts/clock_report.tcl,^clock_report: FAIL \(SS\): .*skew)
	@$(call fault_caught,clock_report_FF,$(FLOW_ENV) CLOCK_REPORT_DB=$(FAULT_BUILD)/slow_clock_branch.odb \
	  CLOCK_REPORT_CORNER=FF openroad -exit -no_init scripts/clock_report.tcl,^clock_report: FAIL \(FF\): .*skew)
	@$(call fault_caught,vt_share,env VT_SHARE_DESIGN=$(FAULT_BUILD)/all_slvt.odb \
	  openroad -exit -no_init scripts/vt_share.tcl,$(FAULT_VT_VERDICT))
