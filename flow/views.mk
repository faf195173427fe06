VIEWS := $(FLOW_BUILD)/views
VIEWS_DATABASE ?= $(FLOW_BUILD)/final.odb
VIEWS_CORNERS := SS TT FF
VIEWS_OPENROAD := openroad -exit -no_init -threads 2
VIEWS_FILES := $(VIEWS)/$(FLOW_BLOCK).lef $(VIEWS)/$(FLOW_BLOCK).v $(VIEWS)/func.sdc $(VIEWS)/shift.sdc \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(FLOW_BLOCK)_$(corner).lib $(VIEWS)/$(FLOW_BLOCK)_$(corner).spef)

# Lists the output pins of a Liberty model that have no arc. The scan outputs are tied low
# and have none.
VIEWS_UNTIMED := awk '/^ *(pin|bus)\(/ { pin = $$0 } \
  /direction : output/ && pin ~ /pin\(/ && pin !~ /scan_out/ { outputs[pin]; count++ } \
  /timing\(\)/ { timed[pin] } \
  END { if (!count) print "no output pin"; for (pin in outputs) if (!(pin in timed)) print pin }'

.PHONY: views

# hand-off views of the final database, each checked
views: $(VIEWS_FILES)
	@for file in $^; do test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; done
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

$(VIEWS)/views.inputs: $(VIEWS_DATABASE) constraints/func.sdc flow/lib/views.tcl $(FLOW_LIB) FORCE
	$(call flow_stamp,TAPS=$(TAPS))

# one session a corner, each with only that corner's Liberty
$(VIEWS)/$(FLOW_BLOCK)_%.lib $(VIEWS)/$(FLOW_BLOCK)_%.spef: $(VIEWS)/views.inputs
	$(call flow_run,views_$*,$(FLOW_ENV) FLOW_SDC=constraints/func.sdc VIEWS_CORNER=$* VIEWS_DATABASE=$(VIEWS_DATABASE) \
	  $(VIEWS_OPENROAD) flow/lib/views.tcl)

# The slow corner's session writes the abstract as well.
$(VIEWS)/$(FLOW_BLOCK).lef: $(VIEWS)/$(FLOW_BLOCK)_SS.lib
	@test -s $@ || { echo "views: the SS session wrote no $@, remove $< to run it again"; exit 1; }

# final.tcl writes the netlist beside the database
$(VIEWS)/$(FLOW_BLOCK).v: $(VIEWS_DATABASE)
	@mkdir -p $(@D)
	cp $(VIEWS_DATABASE:.odb=.v) $@

$(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
