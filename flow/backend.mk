ROUTE_THREADS ?= 8
ROUTE_OPENROAD := openroad -exit -no_init -threads $(ROUTE_THREADS)
KIT := $(FLOW_HOME)/platforms/asap7
BACKEND_LIB := $(FLOW_LIB) flow/$(FLOW_BLOCK)/clock.tcl
STREAM_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavor,L SL R,$(KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(wildcard $(KIT)/lef/fakeram7_*.lef)
STREAM_GDS := $(foreach flavor,L SL R,$(KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

.PHONY: scan cts grt route eco final gds backend-checks

scan: $(FLOW_BUILD)/scan.odb
cts: $(FLOW_BUILD)/hold_shift.odb
grt: $(FLOW_BUILD)/grt.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco_shift.odb
final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.png

# scan chains stitched on the placed design, then legal placement
$(FLOW_BUILD)/scan.inputs: $(FLOW_BUILD)/place.odb constraints/shift.sdc flow/lib/scan.tcl flow/lib/scan_stitch.tcl $(FLOW_LIB) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.inputs
	$(call flow_run,scan,$(FLOW_ENV) FLOW_SDC=constraints/shift.sdc $(FLOW_OPENROAD) flow/lib/scan.tcl)
	@grep '^scan_stitch: chain' $(FLOW_BUILD)/scan.log

# clock tree
$(FLOW_BUILD)/cts.inputs: $(FLOW_BUILD)/scan.odb $(FLOW_FUNC_SDC) flow/lib/cts.tcl $(BACKEND_LIB) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.inputs
	$(call flow_run,cts,$(FLOW_ENV) FLOW_SDC=$(FLOW_FUNC_SDC) $(FLOW_OPENROAD) flow/lib/cts.tcl)
	@grep '^cts:' $(FLOW_BUILD)/cts.log

# timing repair at the slow corner, then hold at FF, SS and TT in each mode
$(FLOW_BUILD)/repair.inputs: $(FLOW_BUILD)/cts.odb $(FLOW_FUNC_SDC) flow/lib/repair.tcl $(BACKEND_LIB) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/repair.odb: $(FLOW_BUILD)/repair.inputs
	$(call flow_run,repair,$(FLOW_ENV) FLOW_SDC=$(FLOW_FUNC_SDC) $(FLOW_OPENROAD) flow/lib/repair.tcl)
	@cat $(FLOW_BUILD)/repair_slack.txt

$(FLOW_BUILD)/hold_func.inputs: $(FLOW_BUILD)/repair.odb $(FLOW_FUNC_SDC) flow/lib/hold.tcl $(BACKEND_LIB) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/hold_func.odb: $(FLOW_BUILD)/hold_func.inputs
	$(call flow_run,hold_func_FF,$(FLOW_ENV) FLOW_SDC=$(FLOW_FUNC_SDC) HOLD_CORNER=FF HOLD_START=repair HOLD_END=hold_func_FF $(FLOW_OPENROAD) flow/lib/hold.tcl)
	$(call flow_run,hold_func_SS,$(FLOW_ENV) FLOW_SDC=$(FLOW_FUNC_SDC) HOLD_CORNER=SS HOLD_START=hold_func_FF HOLD_END=hold_func_SS $(FLOW_OPENROAD) flow/lib/hold.tcl)
	$(call flow_run,hold_func,$(FLOW_ENV) FLOW_SDC=$(FLOW_FUNC_SDC) HOLD_CORNER=TT HOLD_START=hold_func_SS HOLD_END=hold_func $(FLOW_OPENROAD) flow/lib/hold.tcl)
	@cat $(FLOW_BUILD)/hold_func_FF_slack.txt $(FLOW_BUILD)/hold_func_SS_slack.txt $(FLOW_BUILD)/hold_func_slack.txt

$(FLOW_BUILD)/hold_shift.inputs: $(FLOW_BUILD)/hold_func.odb constraints/shift.sdc flow/lib/hold.tcl $(BACKEND_LIB) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/hold_shift.odb: $(FLOW_BUILD)/hold_shift.inputs
	$(call flow_run,hold_shift_FF,$(FLOW_ENV) FLOW_SDC=constraints/shift.sdc HOLD_CORNER=FF HOLD_START=hold_func HOLD_END=hold_shift_FF $(FLOW_OPENROAD) flow/lib/hold.tcl)
	$(call flow_run,hold_shift_SS,$(FLOW_ENV) FLOW_SDC=constraints/shift.sdc HOLD_CORNER=SS HOLD_START=hold_shift_FF HOLD_END=hold_shift_SS $(FLOW_OPENROAD) flow/lib/hold.tcl)
	$(call flow_run,hold_shift,$(FLOW_ENV) FLOW_SDC=constraints/shift.sdc HOLD_CORNER=TT HOLD_START=hold_shift_SS HOLD_END=hold_shift $(FLOW_OPENROAD) flow/lib/hold.tcl)
	@cat $(FLOW_BUILD)/hold_shift_FF_slack.txt $(FLOW_BUILD)/hold_shift_SS_slack.txt $(FLOW_BUILD)/hold_shift_slack.txt

# global route, no overflow
$(FLOW_BUILD)/grt.inputs: $(FLOW_BUILD)/hold_shift.odb $(FLOW_FUNC_SDC) flow/lib/grt.tcl $(BACKEND_LIB) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/grt.odb: $(FLOW_BUILD)/grt.inputs
	$(call flow_run,grt,$(FLOW_ENV) FLOW_SDC=$(FLOW_FUNC_SDC) $(FLOW_OPENROAD) flow/lib/grt.tcl)
	@cat $(FLOW_BUILD)/grt_slack.txt

# detailed route and antennas
$(FLOW_BUILD)/route.inputs: $(FLOW_BUILD)/grt.odb flow/lib/route.tcl $(FLOW_LIB) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.inputs
	$(call flow_run,route,$(FLOW_ENV) $(ROUTE_OPENROAD) flow/lib/route.tcl)

# hold repaired on the extracted routes, one mode and one corner a session
ECO_LIB := $(BACKEND_LIB) flow/$(FLOW_BLOCK)/eco.tcl flow/lib/route_eco_sdc.tcl

$(FLOW_BUILD)/eco_func.inputs: $(FLOW_BUILD)/route.odb $(FLOW_FUNC_SDC) flow/lib/route_eco.tcl flow/lib/route_eco_apply.tcl $(ECO_LIB) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/eco_func.odb: $(FLOW_BUILD)/eco_func.inputs
	$(call flow_run,eco_func,$(FLOW_ENV) FLOW_SDC=$(FLOW_FUNC_SDC) ECO_START=route $(ROUTE_OPENROAD) flow/lib/route_eco.tcl)
	$(call flow_run,eco_func_apply,$(FLOW_ENV) FLOW_SDC=$(FLOW_FUNC_SDC) ECO_START=route ECO_END=eco_func $(FLOW_OPENROAD) flow/lib/route_eco_apply.tcl)
	@grep -h '^route_eco:' $(FLOW_BUILD)/eco_func.log $(FLOW_BUILD)/eco_func_apply.log

# the shift session swaps a launching flop only where the slow corner's functional setup allows it
$(FLOW_BUILD)/eco_swaps.inputs: $(FLOW_BUILD)/eco_func.odb $(FLOW_FUNC_SDC) constraints/shift.sdc flow/lib/route_eco.tcl flow/lib/route_eco_apply.tcl flow/lib/route_eco_setup.tcl $(ECO_LIB) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/eco_swaps.odb: $(FLOW_BUILD)/eco_swaps.inputs
	$(call flow_run,eco_setup,$(FLOW_ENV) FLOW_SDC=$(FLOW_FUNC_SDC) ECO_START=eco_func $(FLOW_OPENROAD) flow/lib/route_eco_setup.tcl)
	@grep -h '^route_eco:' $(FLOW_BUILD)/eco_setup.log
	$(call flow_run,eco_shift,$(FLOW_ENV) FLOW_SDC=constraints/shift.sdc ECO_START=eco_func $(ROUTE_OPENROAD) flow/lib/route_eco.tcl)
	$(call flow_run,eco_shift_apply,$(FLOW_ENV) FLOW_SDC=constraints/shift.sdc ECO_START=eco_func ECO_END=eco_swaps $(FLOW_OPENROAD) flow/lib/route_eco_apply.tcl)
	@grep -h '^route_eco:' $(FLOW_BUILD)/eco_shift.log $(FLOW_BUILD)/eco_shift_apply.log

# Delay cells for the hold misses that the swaps leave in either mode at FF, SS or TT, and resizing for
# setup misses, then the touched nets routed again. Without a miss the swapped database
# passes through unchanged and nothing is routed. The detailed route runs in sessions of
# its own: where one stops with DRT-1231, the next also removes the wires of the named
# pins' nets, for three tries at most. The fill stage reads the result as eco_shift.odb.
$(FLOW_BUILD)/eco_shift.inputs: $(FLOW_BUILD)/eco_swaps.odb $(FLOW_FUNC_SDC) constraints/shift.sdc flow/lib/route_eco_misses.tcl flow/lib/route_eco_buffer.tcl \
  flow/lib/route_eco_detail.tcl flow/lib/route_eco_retry.tcl $(ECO_LIB) FORCE
	$(call flow_stamp,ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN))

$(FLOW_BUILD)/eco_shift.odb: $(FLOW_BUILD)/eco_shift.inputs
	$(call flow_run,eco_misses_func_FF,$(FLOW_ENV) FLOW_SDC=$(FLOW_FUNC_SDC) ECO_START=eco_swaps ECO_HOLD_CORNER=FF $(FLOW_OPENROAD) flow/lib/route_eco_misses.tcl)
	$(call flow_run,eco_misses_func_SS,$(FLOW_ENV) FLOW_SDC=$(FLOW_FUNC_SDC) ECO_START=eco_swaps ECO_HOLD_CORNER=SS $(FLOW_OPENROAD) flow/lib/route_eco_misses.tcl)
	$(call flow_run,eco_misses_func_TT,$(FLOW_ENV) FLOW_SDC=$(FLOW_FUNC_SDC) ECO_START=eco_swaps ECO_HOLD_CORNER=TT $(FLOW_OPENROAD) flow/lib/route_eco_misses.tcl)
	$(call flow_run,eco_misses_shift_FF,$(FLOW_ENV) FLOW_SDC=constraints/shift.sdc ECO_START=eco_swaps ECO_HOLD_CORNER=FF $(FLOW_OPENROAD) flow/lib/route_eco_misses.tcl)
	$(call flow_run,eco_misses_shift_SS,$(FLOW_ENV) FLOW_SDC=constraints/shift.sdc ECO_START=eco_swaps ECO_HOLD_CORNER=SS $(FLOW_OPENROAD) flow/lib/route_eco_misses.tcl)
	$(call flow_run,eco_misses_shift_TT,$(FLOW_ENV) FLOW_SDC=constraints/shift.sdc ECO_START=eco_swaps ECO_HOLD_CORNER=TT $(FLOW_OPENROAD) flow/lib/route_eco_misses.tcl)
	@grep -h '^route_eco:.*misses' $(FLOW_BUILD)/eco_misses_*_*.log
	$(call flow_run,eco_buffer,$(FLOW_ENV) FLOW_SDC=$(FLOW_FUNC_SDC) ECO_START=eco_swaps ECO_END=eco_shift $(FLOW_OPENROAD) flow/lib/route_eco_buffer.tcl)
	@grep -h '^route_eco:' $(FLOW_BUILD)/eco_buffer.log
	$(call flow_run,eco_route,$(FLOW_ENV) ECO_END=eco_shift tclsh flow/lib/route_eco_retry.tcl $(ROUTE_OPENROAD) flow/lib/route_eco_detail.tcl)
	@grep -h '^route_eco:' $(FLOW_BUILD)/eco_route.log

# fill, final database, DEF and netlist
$(FLOW_BUILD)/final.inputs: $(FLOW_BUILD)/eco_shift.odb flow/lib/final.tcl $(FLOW_LIB) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.inputs
	$(call flow_run,final,$(FLOW_ENV) $(FLOW_OPENROAD) flow/lib/final.tcl)

$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.odb flow/lib/picture.tcl
	$(call flow_run,final_picture,$(FLOW_ENV) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_settings flow/lib/picture.tcl)

# GDS, streamed from the DEF with the platform's layer map
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb flow/lib/stream.py
	$(call flow_run,gds,klayout -zz -r flow/lib/stream.py -rd design=$(FLOW_BLOCK) \
	  -rd tech_file=$(KIT)/KLayout/asap7.lyt -rd def_file=$(FLOW_BUILD)/final.def -rd gds_file=$@ \
	  -rd lefs="$(STREAM_LEFS)" -rd cell_gds="$(STREAM_GDS)" -rd empty='fakeram7_.*')
	@tail -n 1 $(FLOW_BUILD)/gds.log

# the project's own checks of the implementation
backend-checks: $(FLOW_BUILD)/final.odb
	scripts/scan_shift_sim --netlist $(FLOW_BUILD)/final.v --chains $(FLOW_BUILD)/scan_chains.txt --work $(FLOW_BUILD)/scan_shift_sim
	scripts/reset_xcheck --netlist $(FLOW_BUILD)/final.v --work $(FLOW_BUILD)/reset_xcheck
	$(FLOW_ENV) CLOCK_REPORT_DB=$(FLOW_BUILD)/final.odb CLOCK_REPORT_CORNER=SS openroad -exit -no_init scripts/clock_report.tcl > $(FLOW_BUILD)/clock_report_SS.txt 2>&1 || { tail -n 20 $(FLOW_BUILD)/clock_report_SS.txt; exit 1; }
	@grep -A 12 '^clock report' $(FLOW_BUILD)/clock_report_SS.txt
	$(FLOW_ENV) CLOCK_REPORT_DB=$(FLOW_BUILD)/final.odb CLOCK_REPORT_CORNER=FF openroad -exit -no_init scripts/clock_report.tcl > $(FLOW_BUILD)/clock_report_FF.txt 2>&1 || { tail -n 20 $(FLOW_BUILD)/clock_report_FF.txt; exit 1; }
	@grep -A 12 '^clock report' $(FLOW_BUILD)/clock_report_FF.txt
	VT_SHARE_DESIGN=$(FLOW_BUILD)/final.odb openroad -exit -no_init scripts/vt_share.tcl
	openroad -python -exit -no_splash -threads 1 scripts/check_clock_layers.py $(FLOW_BUILD)/final.odb > $(FLOW_BUILD)/clock_layers.txt 2>&1 \
	  || { tail -n 20 $(FLOW_BUILD)/clock_layers.txt; exit 1; }
	@grep -h 'spine on\|PASS' $(FLOW_BUILD)/clock_layers.txt
	openroad -python -exit -no_splash -threads 1 scripts/split_pins.py $(FLOW_BUILD)/final.odb > $(FLOW_BUILD)/split_pins.txt
	@grep -h '^split_pins:' $(FLOW_BUILD)/split_pins.txt
