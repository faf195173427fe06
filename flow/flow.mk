FLOW_BLOCK ?= menkent_tcr
FLOW_BUILD ?= $(or $(BUILD),build)/flow
FLOW_THREADS ?= $(or $(THREADS),4)
FLOW_SETUP := flow/$(FLOW_BLOCK)/setup.tcl
# The layout is closed at the 1,125 MHz grade and signed off at both.
FLOW_FUNC_SDC := constraints/func_1125mhz.sdc
FLOW_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TAPS ?= 3

FLOW_ENV := env TMPDIR=/tmp FLOW_SETUP=$(FLOW_SETUP) FLOW_BUILD=$(FLOW_BUILD) TAPS=$(TAPS)
FLOW_LIB := flow/lib/kit.tcl $(FLOW_SETUP)
FLOW_OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)
FLOW_TIMED = /usr/bin/time -f "$(1): %e s, %M kB" -a -o $(FLOW_BUILD)/times.txt

# A stage reruns when the content of its inputs or settings changes, whatever their dates.
define flow_stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage keeps its log and shows the end of it when it fails.
define flow_run
$(call FLOW_TIMED,$(1)) $(2) > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -n 30 $(FLOW_BUILD)/$(1).log; exit 1; }
endef

.PHONY: synth floorplan grid place ci-place floorplan-check-fails flow-clean FORCE

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
grid: $(FLOW_BUILD)/grid.odb
place: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/place.png

# synthesis
$(FLOW_BUILD)/synth.inputs: $(FLOW_RTL) flow/lib/synth.tcl $(FLOW_LIB) FORCE
	$(call flow_stamp,TAPS=$(TAPS))

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.inputs
	$(call flow_run,synth,$(FLOW_ENV) FLOW_RTL="$(FLOW_RTL)" yosys -c flow/lib/synth.tcl)
	@cat $(FLOW_BUILD)/synth_cells.txt

# floorplan, macros, pins and taps
$(FLOW_BUILD)/floorplan.inputs: $(FLOW_BUILD)/synth.v flow/lib/floorplan.tcl flow/$(FLOW_BLOCK)/floorplan.tcl $(FLOW_LIB) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.inputs
	$(call flow_run,floorplan,$(FLOW_ENV) $(FLOW_OPENROAD) flow/lib/floorplan.tcl)
	@grep '^floorplan:' $(FLOW_BUILD)/floorplan.log

# power grid
$(FLOW_BUILD)/grid.inputs: $(FLOW_BUILD)/floorplan.odb flow/lib/grid.tcl $(FLOW_LIB) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/grid.odb: $(FLOW_BUILD)/grid.inputs
	$(call flow_run,grid,$(FLOW_ENV) $(FLOW_OPENROAD) flow/lib/grid.tcl)

# global placement
$(FLOW_BUILD)/place.inputs: $(FLOW_BUILD)/grid.odb $(FLOW_FUNC_SDC) flow/lib/place.tcl flow/lib/scan_swap.tcl $(FLOW_LIB) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.inputs
	$(call flow_run,place,$(FLOW_ENV) FLOW_SDC=$(FLOW_FUNC_SDC) $(FLOW_OPENROAD) flow/lib/place.tcl)
	@cat $(FLOW_BUILD)/place_slack.txt

$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.odb flow/lib/picture.tcl
	$(call flow_run,picture,$(FLOW_ENV) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_settings flow/lib/picture.tcl)

# what every landing runs: the flow to global placement, then the constraints, macros and supplies
ci-place: $(FLOW_BUILD)/place.odb
	$(call flow_run,check_func,$(FLOW_ENV) FLOW_SDC=$(FLOW_FUNC_SDC) $(FLOW_OPENROAD) flow/lib/checks.tcl)
	@tail -n 1 $(FLOW_BUILD)/check_func.log
	$(call flow_run,check_func_1062mhz,$(FLOW_ENV) FLOW_SDC=constraints/func.sdc $(FLOW_OPENROAD) flow/lib/checks.tcl)
	@tail -n 1 $(FLOW_BUILD)/check_func_1062mhz.log
	$(call flow_run,check_shift,$(FLOW_ENV) FLOW_SDC=constraints/shift.sdc $(FLOW_OPENROAD) flow/lib/checks.tcl)
	@tail -n 1 $(FLOW_BUILD)/check_shift.log

# The floorplan check must reject a placed database with one coefficient bank turned back
# to R0, and one with a die taller than the frozen outline, each for its own reason.
$(FLOW_BUILD)/turned_bank.odb: $(FLOW_BUILD)/place.odb tests/cases/turn_bank.tcl
	$(call flow_run,turned_bank,env PLACED_DB=$< BROKEN_DB=$@ openroad -exit -no_init -no_splash tests/cases/turn_bank.tcl)

$(FLOW_BUILD)/grown_die.odb: $(FLOW_BUILD)/place.odb tests/cases/grow_die.tcl
	$(call flow_run,grown_die,env PLACED_DB=$< BROKEN_DB=$@ openroad -exit -no_init -no_splash tests/cases/grow_die.tcl)

floorplan-check-fails: $(FLOW_BUILD)/turned_bank.odb $(FLOW_BUILD)/grown_die.odb
	! env FLOW_BUILD=$(FLOW_BUILD) PLACED_ODB=$(FLOW_BUILD)/turned_bank.odb openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/floorplan_check_turned.log 2>&1
	@grep -q 'so its pins do not face east' $(FLOW_BUILD)/floorplan_check_turned.log \
	  || { tail -n 20 $(FLOW_BUILD)/floorplan_check_turned.log; echo "floorplan-check-fails: the turned bank was not caught"; exit 1; }
	! env FLOW_BUILD=$(FLOW_BUILD) PLACED_ODB=$(FLOW_BUILD)/grown_die.odb openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/floorplan_check_grown.log 2>&1
	@grep -q 'not the frozen' $(FLOW_BUILD)/floorplan_check_grown.log \
	  || { tail -n 20 $(FLOW_BUILD)/floorplan_check_grown.log; echo "floorplan-check-fails: the grown die was not caught"; exit 1; }
	@grep -h -A 2 '^FAIL' $(FLOW_BUILD)/floorplan_check_turned.log $(FLOW_BUILD)/floorplan_check_grown.log

flow-clean:
	rm -rf $(FLOW_BUILD)
