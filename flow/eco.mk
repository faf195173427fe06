# Release 1.1: the reset value ECO on release 1.0's routed database. Release 1.0's files
# stay as they are, so that the targets above still build and sign off release 1.0. The
# patch in eco/ is applied to a copy, which is synthesised into a folder of its own for
# the reference netlist, and the ECO stage works on release 1.0's final database.
ECO := $(BUILD)/eco
ECO_PATCH := eco/reset_values.patch
ECO_SOURCE := $(ECO)/source
ECO_SYNTH := $(ECO)/synth
ECO_FLOW := $(ECO)/flow
ECO_CONFIG := signoff/menkent_tcr_eco.toml
ECO_COPIED := rtl tb doc model design.json
ECO_ORIGINALS := $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort)
ECO_LIB := $(FLOW_LIB) flow/$(FLOW_BLOCK)/reset_eco.tcl
ECO_ENV := env TMPDIR=/tmp FLOW_SETUP=$(FLOW_SETUP) FLOW_BUILD=$(ECO_FLOW) TAPS=$(TAPS)
ECO_TIMED = /usr/bin/time -f "$(1): %e s, %M kB" -a -o $(ECO_FLOW)/times.txt
ECO_TIMING_PINS := control.registers.timing_scale[11]$$_SDFFE_PP0P_/D control.registers.timing_r[26]$$_SDFFE_PP1P_/D \
  control.registers.timing_r[25]$$_SDFFE_PP0P_/D
ECO_CHANGED := control.registers.timing_scale[11] control.registers.timing_r[26] control.registers.timing_r[25]
ECO_RESET_NET := clocks.reset_west

# release 1.0's final database, netlist and DEF as run 13 built them
RELEASE_10_ODB := 15c1ec7de8af729265dad5ded525654d950ad88f5b734045dd1bf6697829ddbc
RELEASE_10_NETLIST := 31a9a41a3999aa017cb2e12ca0bfd2dc9b939cacb7d269e16684596be5f6fc6f
RELEASE_10_DEF := 7603c81b896b3a7eca2b37200f2be56393db848263f1c3e00232e74b3c99d72d

# The checks and views below run the flow's own targets with FLOW_BUILD set to the ECO's
# folder. That make reads only the flow's rules, not these.
ifneq ($(FLOW_BUILD),$(ECO_FLOW))

define eco_run
@mkdir -p $(ECO_FLOW)
$(call ECO_TIMED,$(1)) $(2) > $(ECO_FLOW)/$(1).log 2>&1 || { tail -n 30 $(ECO_FLOW)/$(1).log; exit 1; }
endef

.PHONY: eco-drt1231 eco-floorplan-check-fails eco-source eco-bench eco-synth eco-base eco-diff eco eco-checks eco-views eco-signoff release-1.1

# the patched copy, whose design.json names its own files
$(ECO)/source.inputs: $(ECO_PATCH) $(ECO_ORIGINALS) scripts/eco_source.py FORCE
	$(call flow_stamp)

$(ECO_SOURCE)/design.json: $(ECO)/source.inputs
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --batch --forward --no-backup-if-mismatch < $(ECO_PATCH)
	cd $(ECO_SOURCE) && python3 -m model.vectors --test reset_defaults --out tb/vectors > model_vectors.log
	python3 scripts/eco_source.py $(ECO_SOURCE)

eco-source: $(ECO_SOURCE)/design.json

# the design and bench checks of the patched copy
eco-bench: $(ECO_SOURCE)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco_bench

# reference netlist: the patched copy through release 1.0's synthesis script
$(ECO_SYNTH)/synth.inputs: $(ECO)/source.inputs flow/lib/synth.tcl $(FLOW_LIB) FORCE
	$(call flow_stamp,TAPS=$(TAPS))

$(ECO_SYNTH)/synth.v: $(ECO_SYNTH)/synth.inputs $(ECO_SOURCE)/design.json
	$(FLOW_ENV) FLOW_BUILD=$(ECO_SYNTH) \
	  FLOW_RTL="$$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(ECO_SOURCE)/design.json)" \
	  yosys -c flow/lib/synth.tcl > $(ECO_SYNTH)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH)/synth.log; exit 1; }
	@cat $(ECO_SYNTH)/synth_cells.txt

eco-synth: $(ECO_SYNTH)/synth.v

# Release 1.0's database must be run 13's. Its netlist and DEF are compared by content;
# a database that differs only in its bytes is reported.
$(ECO)/base.txt: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.def
	@mkdir -p $(@D)
	@{ echo "$(RELEASE_10_NETLIST)  $(FLOW_BUILD)/final.v"; echo "$(RELEASE_10_DEF)  $(FLOW_BUILD)/final.def"; } \
	  | sha256sum --check --strict || { echo "eco-base: release 1.0's netlist or DEF is not run 13's"; exit 1; }
	@if echo "$(RELEASE_10_ODB)  $(FLOW_BUILD)/final.odb" | sha256sum --check --status; then \
	  echo "eco-base: final.odb equals run 13's byte for byte" > $@; \
	else \
	  echo "eco-base: final.odb differs from run 13's in its bytes, its netlist and DEF do not" > $@; \
	fi
	@cat $@

eco-base: $(ECO)/base.txt

# Registers are paired by name without the cell type, which carries the reset value, and
# only the three changed bits may differ. The check must also reject a netlist with a
# fourth register changed.
ECO_EXPECT := --expect $(foreach register,$(ECO_CHANGED),'$(register)')

$(ECO)/register_diff.txt: $(FLOW_BUILD)/synth.v $(ECO_SYNTH)/synth.v scripts/eco_register_diff tests/cases/eco_fourth_bit.py
	scripts/eco_register_diff compare $(FLOW_BUILD)/synth.v $(ECO_SYNTH)/synth.v $(ECO_EXPECT) \
	  --work $(ECO)/register_diff > $@.new 2>&1 || { cat $@.new; exit 1; }
	python3 tests/cases/eco_fourth_bit.py $(ECO_SYNTH)/synth.v $(ECO)/fourth_bit.v > $(ECO)/fourth_bit.log
	! scripts/eco_register_diff compare $(FLOW_BUILD)/synth.v $(ECO)/fourth_bit.v $(ECO_EXPECT) \
	  --work $(ECO)/fourth_bit > $(ECO)/fourth_bit_diff.log 2>&1
	@grep -q '^eco_register_diff: FAIL, .*unexpected control.registers.timing_scale\[10\]' $(ECO)/fourth_bit_diff.log \
	  || { tail -n 5 $(ECO)/fourth_bit_diff.log; echo "eco-diff: the fourth changed register was not caught"; exit 1; }
	@grep -h '^eco_register_diff: FAIL' $(ECO)/fourth_bit_diff.log | sed 's/^/caught /'
	mv $@.new $@
	@cat $@

eco-diff: $(ECO)/register_diff.txt

# The gates go ahead of the D pins, so the D pin of a QN-only scan flop must take the
# true next state and not its inverse: in reset, the routed D of the bit that resets to 1
# must be 1. The check must reject a netlist whose D driver is inverted.
$(ECO)/next_state.txt: $(FLOW_BUILD)/final.v scripts/eco_register_diff tests/cases/eco_fourth_bit.py
	scripts/eco_register_diff reset $(FLOW_BUILD)/final.v --register 'control.registers.timing_r[26]' \
	  --reset-net $(ECO_RESET_NET) --work $(ECO)/next_state > $@.new 2>&1 || { cat $@.new; exit 1; }
	python3 tests/cases/eco_fourth_bit.py $(FLOW_BUILD)/final.v $(ECO)/inverted_d.v \
	  --register 'control.registers.timing_r[26]' --change complement > $(ECO)/inverted_d.log
	! scripts/eco_register_diff reset $(ECO)/inverted_d.v --register 'control.registers.timing_r[26]' \
	  --reset-net $(ECO_RESET_NET) --work $(ECO)/inverted_d > $(ECO)/inverted_d_check.log 2>&1
	@grep -q '^eco_register_diff reset: FAIL' $(ECO)/inverted_d_check.log \
	  || { tail -n 5 $(ECO)/inverted_d_check.log; echo "eco-diff: the inverted D driver was not caught"; exit 1; }
	@grep -h 'disproved' $(ECO)/inverted_d_check.log | sed 's/^/caught /'
	mv $@.new $@
	@cat $@

# the gates placed beside their flops, every other cell locked, and the incremental global route
$(ECO_FLOW)/gates.inputs: $(FLOW_BUILD)/final.odb flow/lib/eco_gates.tcl $(ECO_LIB) FORCE
	$(call flow_stamp)

$(ECO_FLOW)/eco_buffer.odb: $(ECO_FLOW)/gates.inputs | $(ECO)/base.txt $(ECO)/register_diff.txt $(ECO)/next_state.txt
	$(call eco_run,eco_gates,$(ECO_ENV) ECO_START_DB=$(FLOW_BUILD)/final.odb $(FLOW_OPENROAD) flow/lib/eco_gates.tcl)
	@grep -h '^eco_gates:' $(ECO_FLOW)/eco_gates.log

# Timing at SS, TT and FF in both modes on the placed patch, against release 1.0's
# database read in the same way. Routed nets take their extracted parasitics, the nets that
# await the detailed route the kit's estimate.
ECO_TIMING_RUNS := $(foreach side,base patch,$(foreach mode,func shift,$(foreach corner,SS TT FF,$(side)_$(mode)_$(corner))))

$(ECO_FLOW)/timing.inputs: $(ECO_FLOW)/eco_buffer.odb $(FLOW_BUILD)/final.odb flow/lib/eco_extract.tcl flow/lib/eco_timing.tcl \
  flow/lib/route_eco_sdc.tcl constraints/func.sdc constraints/shift.sdc scripts/eco_timing_check.py $(ECO_LIB) FORCE
	$(call flow_stamp)

$(ECO_FLOW)/timing.txt: $(ECO_FLOW)/timing.inputs
	$(call eco_run,extract_base,$(ECO_ENV) ECO_TIMING_DB=$(FLOW_BUILD)/final.odb ECO_TIMING_SPEF=$(ECO_FLOW)/base.spef \
	  $(FLOW_OPENROAD) flow/lib/eco_extract.tcl)
	$(call eco_run,extract_patch,$(ECO_ENV) ECO_TIMING_DB=$(ECO_FLOW)/eco_buffer.odb ECO_TIMING_SPEF=$(ECO_FLOW)/patch.spef \
	  $(FLOW_OPENROAD) flow/lib/eco_extract.tcl)
	@for run in $(ECO_TIMING_RUNS); do \
	  IFS=_ read side mode corner <<< "$$run"; \
	  if [ $$side = base ]; then database=$(FLOW_BUILD)/final.odb; else database=$(ECO_FLOW)/eco_buffer.odb; fi; \
	  $(ECO_ENV) FLOW_SDC=constraints/$$mode.sdc ECO_TIMING_CORNER=$$corner ECO_TIMING_DB=$$database \
	    ECO_TIMING_SPEF=$(ECO_FLOW)/$$side.spef ECO_TIMING_PINS='$(ECO_TIMING_PINS)' \
	    openroad -exit -no_init -threads 1 flow/lib/eco_timing.tcl > $(ECO_FLOW)/timing_$$run.log 2>&1 & \
	done; \
	failed=; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	test -z "$$failed" || { echo "eco-timing: a timing session failed, see $(ECO_FLOW)/timing_*.log"; exit 1; }
	python3 scripts/eco_timing_check.py $(foreach run,$(ECO_TIMING_RUNS),$(ECO_FLOW)/timing_$(run).log) > $@.new \
	  || { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@
	@mkdir -p $(ECO_FLOW)/timing_fault
	sed -E '0,/^(eco_timing: func FF \S+ setup \S+ ps hold )\S+/s//\11.000/' $(ECO_FLOW)/timing_patch_func_FF.log \
	  > $(ECO_FLOW)/timing_fault/timing_patch_func_FF.log
	! python3 scripts/eco_timing_check.py $(ECO_FLOW)/timing_base_func_FF.log $(ECO_FLOW)/timing_fault/timing_patch_func_FF.log \
	  > $(ECO_FLOW)/timing_fault.txt 2>&1 || { cat $(ECO_FLOW)/timing_fault.txt; echo "eco-timing: a patched pin with 1 ps of hold passed"; exit 1; }
	@grep -q 'needs a delay cell' $(ECO_FLOW)/timing_fault.txt || { cat $(ECO_FLOW)/timing_fault.txt; exit 1; }
	@grep -h '^eco_timing_check: FAIL' $(ECO_FLOW)/timing_fault.txt | sed 's/^/caught /'

# One detailed route, with every other net held as fixed wiring so that the router changes
# only the patch's nets, and with the retry on DRT-1231 of the buffer stage.
$(ECO_FLOW)/route.inputs: $(ECO_FLOW)/eco_buffer.odb flow/lib/eco_route_held.tcl flow/lib/eco_hold_nets.py flow/lib/eco_restore_nets.py \
  flow/lib/route_eco_retry.tcl $(FLOW_LIB) FORCE
	$(call flow_stamp,ROUTE_THREADS=$(ROUTE_THREADS))

$(ECO_FLOW)/eco_shift.odb: $(ECO_FLOW)/route.inputs | $(ECO_FLOW)/timing.txt
	$(call eco_run,eco_route,$(ECO_ENV) ECO_END=eco_shift tclsh flow/lib/route_eco_retry.tcl $(ROUTE_OPENROAD) flow/lib/eco_route_held.tcl)
	@grep -h '^route_eco:\|^eco_hold_nets:' $(ECO_FLOW)/eco_route.log $(ECO_FLOW)/eco_route_*.log

# Fill, supply connections, the final database, DEF and netlist, by release 1.0's final
# stage. A new database clears the views and checks written from the one before.
$(ECO_FLOW)/final.inputs: $(ECO_FLOW)/eco_shift.odb flow/lib/final.tcl $(FLOW_LIB) FORCE
	$(call flow_stamp)

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/final.inputs
	rm -rf $(ECO_FLOW)/views $(ECO_FLOW)/handoff_timing $(ECO_FLOW)/model_check $(ECO_FLOW)/faults
	$(call eco_run,final,$(ECO_ENV) $(FLOW_OPENROAD) flow/lib/final.tcl)
	cp $(FLOW_BUILD)/scan_chains.txt $(ECO_FLOW)/scan_chains.txt

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb flow/lib/stream.py
	$(call eco_run,gds,klayout -zz -r flow/lib/stream.py -rd design=$(FLOW_BLOCK) \
	  -rd tech_file=$(KIT)/KLayout/asap7.lyt -rd def_file=$(ECO_FLOW)/final.def -rd gds_file=$@ \
	  -rd lefs="$(STREAM_LEFS)" -rd cell_gds="$(STREAM_GDS)" -rd empty='fakeram7_.*')
	@tail -n 1 $(ECO_FLOW)/gds.log

$(ECO_FLOW)/final.png: $(ECO_FLOW)/final.odb flow/lib/picture.tcl
	$(call eco_run,final_picture,$(ECO_ENV) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_settings flow/lib/picture.tcl)

# the patched area, drawn by the GUI because only it can highlight cells and nets
$(ECO_FLOW)/eco_patch.png: $(ECO_FLOW)/final.odb flow/lib/eco_picture.tcl
	$(call eco_run,eco_picture,$(ECO_ENV) QT_QPA_PLATFORM=offscreen openroad -no_init -no_settings -gui flow/lib/eco_picture.tcl)
	@test -s $@ || { echo "eco_picture: no picture written"; exit 1; }

eco: $(ECO_FLOW)/final.gds $(ECO_FLOW)/final.png $(ECO_FLOW)/eco_patch.png

# The project's own checks and the hand-off views, on the ECO's database. The targets of
# the flow are reused with the ECO's folder; its final database is made here, not there.
ECO_MAKE := $(MAKE) FLOW_BUILD=$(ECO_FLOW) -o $(ECO_FLOW)/final.odb

eco-checks: $(ECO_FLOW)/final.odb
	$(ECO_MAKE) backend-checks backend-checks-fail
	$(call eco_run,scan_check,$(ECO_ENV) CHECK_SCAN_DB=$(ECO_FLOW)/final.odb $(SCAN_CHECK))
	@grep '^check_scan:' $(ECO_FLOW)/scan_check.log
	$(call eco_run,floorplan_check,$(FLOW_ENV) PLACED_ODB=$(ECO_FLOW)/final.odb openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl)
	@grep '^PASS' $(ECO_FLOW)/floorplan_check.log
	$(MAKE) eco-floorplan-check-fails

# On the routed database the floorplan check also reads every signal wire's layers: it must
# reject a copy in which one net gains a wire on M8.
$(ECO_FLOW)/raised_wire.odb: $(ECO_FLOW)/final.odb tests/cases/raise_wire.tcl
	$(call eco_run,raised_wire,env ROUTED_DB=$< RAISED_NET=eco_reset_d_1 BROKEN_DB=$@ openroad -exit -no_init -no_splash tests/cases/raise_wire.tcl)

eco-floorplan-check-fails: $(ECO_FLOW)/raised_wire.odb
	! $(FLOW_ENV) PLACED_ODB=$< openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > $(ECO_FLOW)/floorplan_check_raised.log 2>&1
	@grep -q 'net eco_reset_d_1 is routed on M8' $(ECO_FLOW)/floorplan_check_raised.log \
	  || { tail -n 20 $(ECO_FLOW)/floorplan_check_raised.log; echo "eco-floorplan-check-fails: the wire on M8 was not caught"; exit 1; }
	@grep -h -A 1 '^FAIL' $(ECO_FLOW)/floorplan_check_raised.log

eco-views: $(ECO_FLOW)/final.odb
	$(ECO_MAKE) -j 3 views

# the ECO's sign-off, recorded, then under the release bars
eco-signoff: eco eco-checks eco-views
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --record $(SIGNOFF_FLAGS)
	$(ECO_MAKE) views-signoff-compare SIGNOFF_REPORT=$(BUILD)/signoff/menkent_tcr_eco/report.json

release-1.1: eco-signoff
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff/eco_release

# The DRT-1231 stop of the released database: the pins whose own wire ends on a gcell line
# over the pin, and the picture of the one that stopped every routed ECO, from release
# 1.0's buffer stage database. The two spacing markers are not in the database; they come
# from the first iteration's DRC report of a detailed route on a strip of that database.
DRT1231_PICTURE := runs/r14-drt1231.png

eco-drt1231: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/eco_buffer.odb scripts/split_pins.py scripts/pin_split_picture.py
	@mkdir -p $(ECO)
	openroad -python -exit -no_splash -threads 1 scripts/split_pins.py $(FLOW_BUILD)/final.odb > $(ECO)/split_pins_final.txt
	openroad -python -exit -no_splash -threads 1 scripts/split_pins.py $(FLOW_BUILD)/eco_buffer.odb > $(ECO)/split_pins_buffer.txt
	@grep -h '^split_pins:' $(ECO)/split_pins_final.txt $(ECO)/split_pins_buffer.txt
	openroad -python -exit -no_splash -threads 1 scripts/pin_split_picture.py $(FLOW_BUILD)/eco_buffer.odb \
	  'derotator.carrier.phase[11]$$_SDFF_PN0_/SE' $(DRT1231_PICTURE) \
	  --line x 176.700 "iteration 2 worker edge" --line y 33.060 "iteration 2 worker top" \
	  --marker M1 176.796 33.183 176.832 33.201 "metal spacing, clknet_0__019963_ to VDD (iteration 1 DRC report)" \
	  --marker M2 176.782 33.174 176.819 33.201 "metal spacing, clknet_0__019963_ to VDD (iteration 1 DRC report)" \
	  --net clknet_0__019963_

endif
