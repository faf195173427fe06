MODEL_CHECK := $(FLOW_BUILD)/model_check
MODEL_CHECK_VIEWS ?= $(FLOW_BUILD)/views
MODEL_CHECK_CORNERS := SS FF
MODEL_CHECK_STA := sta -exit -no_init -no_splash -threads 2
MODEL_CHECK_INPUTS := scripts/model_compare.tcl scripts/model_compare_chip.sdc scripts/model_compare_spef.py $(FLOW_LIB)
MODEL_CHECK_ENV := $(FLOW_ENV) MODEL_CHECK_VIEWS=$(MODEL_CHECK_VIEWS)
MODEL_CHECK_FIGURES := $(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK)/model_$(corner).txt $(MODEL_CHECK)/flat_$(corner).txt)

.PHONY: model-check-views model-check-views-fails

# the chip around the timing model, and around the flat netlist with its parasitics
$(MODEL_CHECK)/model_%.txt: $(MODEL_CHECK_VIEWS)/$(FLOW_BLOCK).v $(MODEL_CHECK_VIEWS)/$(FLOW_BLOCK)_%.lib $(MODEL_CHECK_INPUTS)
	@mkdir -p $(@D)
	@rm -f $@
	$(call flow_run,model_check/model_$*,$(MODEL_CHECK_ENV) MODEL_CHECK_SIDE=model MODEL_CHECK_CORNER=$* \
	  MODEL_CHECK_OUT=$(@D) $(MODEL_CHECK_STA) scripts/model_compare.tcl)

$(MODEL_CHECK)/flat_%.txt: $(MODEL_CHECK_VIEWS)/$(FLOW_BLOCK).v $(MODEL_CHECK_VIEWS)/$(FLOW_BLOCK)_%.spef $(MODEL_CHECK_INPUTS)
	@mkdir -p $(@D)
	@rm -f $@
	$(call flow_run,model_check/flat_$*,$(MODEL_CHECK_ENV) MODEL_CHECK_SIDE=flat MODEL_CHECK_CORNER=$* \
	  MODEL_CHECK_OUT=$(@D) $(MODEL_CHECK_STA) scripts/model_compare.tcl)

# the boundary figures of each model against the flat block's, port by port
model-check-views: $(MODEL_CHECK_FIGURES) scripts/model_compare_table.py
	python3 scripts/model_compare_table.py --model $(MODEL_CHECK) --flat $(MODEL_CHECK) \
	  --corners $(MODEL_CHECK_CORNERS) --table $(MODEL_CHECK)/table.md > $(MODEL_CHECK)/compare.log 2>&1; \
	status=$$?; grep -v '^model_compare: SS\|^model_compare: FF' $(MODEL_CHECK)/compare.log; exit $$status

# The check must fail on an SS model in which symbol_data[77] leaves 10 ps early. A fault is
# caught only on views that pass, so the unchanged model is compared first.
$(MODEL_CHECK)/faults/$(FLOW_BLOCK)_SS.lib: $(MODEL_CHECK_VIEWS)/$(FLOW_BLOCK)_SS.lib tests/cases/model_arc.py
	@mkdir -p $(@D)
	python3 tests/cases/model_arc.py $< $@ --pin 'symbol_data[77]' --offset -10

model-check-views-fails: $(MODEL_CHECK)/faults/$(FLOW_BLOCK)_SS.lib $(MODEL_CHECK)/model_SS.txt $(MODEL_CHECK)/flat_SS.txt scripts/model_compare_table.py
	@python3 scripts/model_compare_table.py --model $(MODEL_CHECK) --flat $(MODEL_CHECK) --corners SS \
	  > $(MODEL_CHECK)/faults/unchanged.log 2>&1 \
	  || { tail -n 3 $(MODEL_CHECK)/faults/unchanged.log; echo "model-check-views-fails: the unchanged SS model fails already"; exit 1; }
	$(call flow_run,model_check/faults/model_SS,$(MODEL_CHECK_ENV) MODEL_CHECK_SIDE=model MODEL_CHECK_CORNER=SS \
	  MODEL_CHECK_LIB=$< MODEL_CHECK_OUT=$(MODEL_CHECK)/faults $(MODEL_CHECK_STA) scripts/model_compare.tcl)
	@python3 scripts/model_compare_table.py --model $(MODEL_CHECK)/faults --flat $(MODEL_CHECK) --corners SS \
	  > $(MODEL_CHECK)/faults/compare.log 2>&1; \
	status=$$?; \
	verdict=$$(grep -m 1 '^model_compare: FAIL, .* SS symbol_data\[77\] late' $(MODEL_CHECK)/faults/compare.log); \
	if [ $$status -eq 0 ] || [ -z "$$verdict" ]; then \
	  tail -n 5 $(MODEL_CHECK)/faults/compare.log; \
	  echo "model-check-views-fails: the slow symbol_data[77] arc was not caught, see $(MODEL_CHECK)/faults/compare.log"; \
	  exit 1; \
	fi; \
	echo "caught $$verdict"
