VIEWS := $(FLOW_BUILD)/views
VIEWS_DATABASE ?= $(FLOW_BUILD)/final.odb
VIEWS_CORNERS := SS TT FF
VIEWS_OPENROAD := openroad -exit -no_init -threads 2
# Hand-off constraints, named after the SDC that each is written from. The functional ones
# are written at both grades; the mode is the part of the name before the first underscore.
VIEWS_CONSTRAINTS := func func_1125mhz shift
VIEWS_SDCS := $(foreach name,$(VIEWS_CONSTRAINTS),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(name)_$(corner).sdc))
VIEWS_FILES := $(VIEWS)/$(FLOW_BLOCK).lef $(VIEWS)/$(FLOW_BLOCK).v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(FLOW_BLOCK)_$(corner).lib $(VIEWS)/$(FLOW_BLOCK)_$(corner).spef) $(VIEWS_SDCS)
HANDOFF := $(FLOW_BUILD)/handoff_timing
HANDOFF_CHECKS := $(foreach name,$(VIEWS_CONSTRAINTS),$(foreach corner,$(VIEWS_CORNERS),$(HANDOFF)/$(name)_$(corner).log))
HANDOFF_REFERENCES := $(HANDOFF_CHECKS:.log=.reference)

# Lists the output pins of a Liberty model that have no arc. The scan outputs are tied low
# and have none.
VIEWS_UNTIMED := awk '/^ *(pin|bus)\(/ { pin = $$0 } \
  /direction : output/ && pin ~ /pin\(/ && pin !~ /scan_out/ { outputs[pin]; count++ } \
  /timing\(\)/ { timed[pin] } \
  END { if (!count) print "no output pin"; for (pin in outputs) if (!(pin in timed)) print pin }'

.PHONY: views views-timing-fails views-signoff-compare

# hand-off views of the final database, each checked
views: $(VIEWS_FILES) $(HANDOFF_CHECKS) views-timing-fails model-check-views model-check-views-fails
	@for file in $(VIEWS_FILES); do test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done
	@for corner in $(VIEWS_CORNERS); do \
	  untimed=$$($(VIEWS_UNTIMED) $(VIEWS)/$(FLOW_BLOCK)_$$corner.lib); \
	  test -z "$$untimed" || { echo "views: outputs without an arc at $$corner:"; echo "$$untimed" | head; exit 1; }; \
	  grep -q '^\*D_NET' $(VIEWS)/$(FLOW_BLOCK)_$$corner.spef || { echo "views: no routed net in the $$corner parasitics"; exit 1; }; \
	done
	@for supply in VDD VSS; do \
	  sed -n "/^ *PIN $$supply\$$/,/^ *END $$supply\$$/p" $(VIEWS)/$(FLOW_BLOCK).lef | grep -q 'LAYER M9' \
	    || { echo "views: the abstract has no $$supply pin on M9"; exit 1; }; \
	done
	@ls -l $(VIEWS_FILES)
	@cat $(HANDOFF_CHECKS) | grep '^check_handoff_timing:'

$(VIEWS)/views.inputs: $(VIEWS_DATABASE) $(FLOW_FUNC_SDC) flow/lib/views.tcl $(FLOW_LIB) FORCE
	$(call flow_stamp,TAPS=$(TAPS))

# One session a corner, each with only that corner's Liberty. The models are written from
# the constraints that the layout is closed at. write_timing_model sets the port delays
# aside and counts from the clock edges, so the period moves no arc beyond rounding.
$(VIEWS)/$(FLOW_BLOCK)_%.lib $(VIEWS)/$(FLOW_BLOCK)_%.spef: $(VIEWS)/views.inputs
	$(call flow_run,views_$*,$(FLOW_ENV) FLOW_SDC=$(FLOW_FUNC_SDC) VIEWS_CORNER=$* VIEWS_DATABASE=$(VIEWS_DATABASE) \
	  $(VIEWS_OPENROAD) flow/lib/views.tcl)

# The slow corner's session writes the abstract as well.
$(VIEWS)/$(FLOW_BLOCK).lef: $(VIEWS)/$(FLOW_BLOCK)_SS.lib
	@test -s $@ || { echo "views: the SS session wrote no $@, remove $< to run it again"; exit 1; }

# final.tcl writes the netlist beside the database
$(VIEWS)/$(FLOW_BLOCK).v: $(VIEWS_DATABASE)
	@mkdir -p $(@D)
	cp $(VIEWS_DATABASE:.odb=.v) $@

# The sign-off reads the clock gates' CLK to GCLK arcs without their when condition. With
# the condition, the shift mode's mean clock arrival leaves out about half of the scan_clk
# registers and picks another reference pin, so the hand-off sessions read the same copy.
VIEWS_LIBERTY := $(FLOW_BUILD)/views_liberty
VIEWS_GATES := $(foreach flavor,LVT SLVT RVT,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LIBERTY)/asap7sc7p5t_SEQ_$(flavor)_$(corner)_nldm_220123.lib))

$(VIEWS_LIBERTY)/%.lib: $(KIT)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	awk '/^ *timing *\( *\) *\{/ { type = "" } \
	  /^ *timing_type :/ { type = $$3 } \
	  type == "combinational_fall;" && /^ *when : "\(ENA\) \+ \(!ENA \* SE\)";/ { dropped++; next } \
	  { print } \
	  END { if (!dropped) exit 1 }' $< > $@.new || { echo "views: no clock gate arc with a condition in $<"; exit 1; }
	mv $@.new $@

# One session for each hand-off name and corner. The port budgets are resolved against that
# corner's mean clock arrival and written with their reference pins, so each corner has its
# own file. The reference figures carry the mode's name, as the sign-off's do.
views_mode = $(firstword $(subst _, ,$(1)))
VIEWS_SDC_SESSION = $(call flow_run,views_$(1)_$*,$(FLOW_ENV) VIEWS_MODE=$(call views_mode,$(1)) VIEWS_SDC=constraints/$(1).sdc \
  VIEWS_CORNER=$* VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_LIBERTY=$(VIEWS_LIBERTY) VIEWS_REFERENCE=$(HANDOFF)/$(1)_$*.reference \
  $(VIEWS_OPENROAD) scripts/write_handoff_sdc.tcl)

.SECONDARY: $(HANDOFF_REFERENCES)

# Make takes the rule with the shorter stem, so func_1125mhz_SS.sdc comes from the
# func_1125mhz rules below and not from the func ones.
$(VIEWS)/func_%.sdc $(HANDOFF)/func_%.reference: $(VIEWS)/$(FLOW_BLOCK)_%.spef constraints/func.sdc scripts/write_handoff_sdc.tcl $(VIEWS_GATES) $(FLOW_LIB)
	$(call VIEWS_SDC_SESSION,func)

$(VIEWS)/func_1125mhz_%.sdc $(HANDOFF)/func_1125mhz_%.reference: $(VIEWS)/$(FLOW_BLOCK)_%.spef constraints/func_1125mhz.sdc scripts/write_handoff_sdc.tcl $(VIEWS_GATES) $(FLOW_LIB)
	$(call VIEWS_SDC_SESSION,func_1125mhz)

$(VIEWS)/shift_%.sdc $(HANDOFF)/shift_%.reference: $(VIEWS)/$(FLOW_BLOCK)_%.spef constraints/shift.sdc scripts/write_handoff_sdc.tcl $(VIEWS_GATES) $(FLOW_LIB)
	$(call VIEWS_SDC_SESSION,shift)

# hand-off timing in a fresh OpenSTA session against the committed constraints, each
# hand-off name and corner
HANDOFF_STA := sta -no_init -no_splash -exit -threads 2
HANDOFF_SESSION = env FLOW_SETUP=$(FLOW_SETUP) HANDOFF_MODE=$(call views_mode,$(1)) HANDOFF_NAME=$(1) HANDOFF_CORNER=$(2) \
  HANDOFF_NETLIST=$(VIEWS)/$(FLOW_BLOCK).v HANDOFF_SPEF=$(VIEWS)/$(FLOW_BLOCK)_$(2).spef HANDOFF_SDC=$(3) HANDOFF_REFERENCE=$(4) \
  HANDOFF_LIBERTY=$(VIEWS_LIBERTY) $(HANDOFF_STA) scripts/check_handoff_timing.tcl

$(HANDOFF)/func_%.log: $(VIEWS)/func_%.sdc $(HANDOFF)/func_%.reference $(VIEWS)/$(FLOW_BLOCK).v $(VIEWS)/$(FLOW_BLOCK)_%.spef scripts/check_handoff_timing.tcl
	$(call HANDOFF_SESSION,func,$*,$<,$(word 2,$^)) > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

$(HANDOFF)/func_1125mhz_%.log: $(VIEWS)/func_1125mhz_%.sdc $(HANDOFF)/func_1125mhz_%.reference $(VIEWS)/$(FLOW_BLOCK).v $(VIEWS)/$(FLOW_BLOCK)_%.spef scripts/check_handoff_timing.tcl
	$(call HANDOFF_SESSION,func_1125mhz,$*,$<,$(word 2,$^)) > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

$(HANDOFF)/shift_%.log: $(VIEWS)/shift_%.sdc $(HANDOFF)/shift_%.reference $(VIEWS)/$(FLOW_BLOCK).v $(VIEWS)/$(FLOW_BLOCK)_%.spef scripts/check_handoff_timing.tcl
	$(call HANDOFF_SESSION,shift,$*,$<,$(word 2,$^)) > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

# The check must fail on a functional SS file with one input budget moved.
$(FAULT_BUILD)/handoff_func_SS.sdc: $(VIEWS)/func_SS.sdc tests/cases/move_input_delay.py
	@mkdir -p $(@D)
	python3 tests/cases/move_input_delay.py $< $@

HANDOFF_FAULT_VERDICT := ^check_handoff_timing: FAIL \(func SS\): (setup|hold) .* against

views-timing-fails: $(FAULT_BUILD)/handoff_func_SS.sdc $(HANDOFF)/func_SS.reference $(VIEWS)/$(FLOW_BLOCK).v $(VIEWS)/$(FLOW_BLOCK)_SS.spef
	@$(call fault_caught,check_handoff_timing,$(call HANDOFF_SESSION,func,SS,$<,$(HANDOFF)/func_SS.reference),$(HANDOFF_FAULT_VERDICT))

# After the sign-offs, the hand-off timing of each grade against the figures of that grade's
# run. The shift constraints are the same at both grades, so they are compared with both.
SIGNOFF_REPORT ?= $(BUILD)/signoff/menkent_tcr/report.json
SIGNOFF_REPORT_1125MHZ ?= $(BUILD)/signoff/menkent_tcr_1125mhz/report.json

# $(1) configuration name, $(2) its report, $(3) hand-off names
define views_compare
python3 -c "import json, sys; figures = json.load(open(sys.argv[1]))['figures']; \
  print('\n'.join(f'{key} {value}' for key, value in figures.items() if '_slack_' in key))" \
  $(2) > $(HANDOFF)/signoff_$(1).reference || failed=1; \
$(foreach name,$(3),$(foreach corner,$(VIEWS_CORNERS), \
  $(call HANDOFF_SESSION,$(name),$(corner),$(VIEWS)/$(name)_$(corner).sdc,$(HANDOFF)/signoff_$(1).reference) \
    > $(HANDOFF)/signoff_$(1)_$(name)_$(corner).log 2>&1 || failed=1; \
  grep '^check_handoff_timing:' $(HANDOFF)/signoff_$(1)_$(name)_$(corner).log \
    || tail -n 5 $(HANDOFF)/signoff_$(1)_$(name)_$(corner).log;))
endef

views-signoff-compare: $(VIEWS_SDCS)
	@mkdir -p $(HANDOFF)
	@failed=; \
	$(call views_compare,menkent_tcr,$(SIGNOFF_REPORT),func shift) \
	$(call views_compare,menkent_tcr_1125mhz,$(SIGNOFF_REPORT_1125MHZ),func_1125mhz shift) \
	test -z "$$failed"
