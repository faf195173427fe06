# Menkent-TCR: RTL to GDS and sign-off for the flat block menkent_tcr

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
CONFIG := signoff/menkent_tcr.toml
CONFIG_1125MHZ := signoff/menkent_tcr_1125mhz.toml
SIGNOFF_NAMES := $(basename $(notdir $(CONFIG) $(CONFIG_1125MHZ)))
THREADS ?= 8
SIGNOFF_JOBS ?= $(THREADS)
# the two grades' sign-offs run side by side, each on half the cores
SIGNOFF_JOBS_EACH := $(shell echo $$(( $(SIGNOFF_JOBS) > 1 ? $(SIGNOFF_JOBS) / 2 : 1 )))
EARLY_JOBS := $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) / 2 : 1 )))
SIGNOFF_FLAGS ?=
export TMPDIR := /tmp

include model/model.mk
include flow/flow.mk
include flow/backend.mk
include flow/checks.mk
include flow/faults.mk
include flow/views.mk
include flow/model_check.mk

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MODELS := $(wildcard tb/models/*.v)

.PHONY: help lint lock bench mutants early floorplan-check ci ci-flow signoff release overview

help:
	@echo "make lint | lock | bench | mutants | ci | model | synth | floorplan | place | signoff | release"

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module menkent_tcr $(MODELS) $(RTL)

# The 1,125 MHz configuration reads design.json with clk_core at that grade's period, so
# that its bench runs at that period. The path is the configuration's.
GRADE_DESIGN := build/design_1125mhz.json

$(GRADE_DESIGN): design.json scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $< $@

# The locked files and limits of both grades, with the design description that each
# configuration reads. Without a lock folder beside the checkout the lock check has
# nothing to compare, and the design check still judges.
lock: $(GRADE_DESIGN)
	signoff run $(CONFIG) --only lock,design --out $(BUILD)/signoff/lock
	signoff run $(CONFIG_1125MHZ) --only lock,design --out $(BUILD)/signoff/lock_1125mhz

# function checks of the sign-off tool on the RTL and bench
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/mutants

# constraints and taps on the placed database, at each grade
EARLY := $(addprefix early-,$(SIGNOFF_NAMES))

.PHONY: $(EARLY)

early: $(EARLY)

$(EARLY): early-%: $(BUILD)/flow/place.odb $(GRADE_DESIGN)
	signoff run signoff/$*.toml --early $(BUILD)/flow/place.odb -j $(EARLY_JOBS) --out $(BUILD)/signoff/$(patsubst $(FLOW_BLOCK)%,early%,$*)

# the placed design and the flow's settings against the floorplan, then the same check on
# a copy with one bank turned, which it must reject
floorplan-check: $(BUILD)/flow/place.odb
	env FLOW_BUILD=$(BUILD)/flow openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl
	$(MAKE) floorplan-check-fails

# What every landing runs: the function checks beside the flow to global placement. The
# third job lets the two early checks run side by side with the floorplan and scan checks.
ci:
	$(MAKE) model-check lock
	$(MAKE) -j 3 mutants ci-flow

ci-flow: ci-place
	$(MAKE) early floorplan-check scan-check scan-check-fails

# the small picture of the README: macros, regions and clock trees
overview: $(FLOW_BUILD)/overview.png

$(FLOW_BUILD)/overview.png: $(FLOW_BUILD)/final.odb flow/lib/overview.tcl
	$(call flow_run,overview,$(FLOW_ENV) QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -no_settings -threads $(FLOW_THREADS) flow/lib/overview.tcl)
	@test -s $@ || { tail -n 30 $(FLOW_BUILD)/overview.log; echo "overview: no picture written"; exit 1; }

# the block from a clean checkout to GDS, the project's own checks, the hand-off views and
# the whole sign-off at both grades, outside CI
SIGNOFF_RECORDED := $(addprefix signoff-recorded-,$(SIGNOFF_NAMES))
SIGNOFF_RELEASED := $(addprefix signoff-released-,$(SIGNOFF_NAMES))

.PHONY: $(SIGNOFF_RECORDED) $(SIGNOFF_RELEASED) signoff-records signoff-records-fails implementation-checks

# The project's checks and the views read the final database and write only under the flow's
# build, so they run beside the two recorded sign-offs.
signoff: gds $(GRADE_DESIGN)
	$(MAKE) -j 3 implementation-checks $(SIGNOFF_RECORDED)
	$(MAKE) signoff-records signoff-records-fails views-signoff-compare

implementation-checks:
	$(MAKE) backend-checks backend-checks-fail scan-check scan-check-fails floorplan-check views overview

$(SIGNOFF_RECORDED): signoff-recorded-%: $(GRADE_DESIGN)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS_EACH) --record --out $(BUILD)/signoff/$* $(SIGNOFF_FLAGS)

# Both recorded runs rewrite runs/signoff.csv at their ends, and make cannot order those
# writes. A write that overlaps the other's loses rows, which the release runs' record check
# then finds. This check fails earlier, on a configuration that has no row at all.
define signoff_record_check
grep -q '^$(2),' $(1) && echo "signoff-records: $(1) has rows of $(2)" \
  || { echo "signoff-records: $(1) has no row of $(2)"; false; }
endef

signoff-records:
	@$(call signoff_record_check,runs/signoff.csv,$(firstword $(SIGNOFF_NAMES))); status=$$?; \
	$(call signoff_record_check,runs/signoff.csv,$(lastword $(SIGNOFF_NAMES))) && exit $$status

# The check must fail on a record that has lost the 1,125 MHz rows.
signoff-records-fails:
	@mkdir -p $(BUILD)/signoff
	grep -v '^$(lastword $(SIGNOFF_NAMES)),' runs/signoff.csv > $(BUILD)/signoff/signoff_dropped.csv
	@! { $(call signoff_record_check,$(BUILD)/signoff/signoff_dropped.csv,$(lastword $(SIGNOFF_NAMES))); } \
	  > $(BUILD)/signoff/signoff_dropped.log 2>&1 \
	  || { cat $(BUILD)/signoff/signoff_dropped.log; echo "signoff-records-fails: the lost rows were not caught"; exit 1; }
	@grep -q '^signoff-records: .* has no row of $(lastword $(SIGNOFF_NAMES))$$' $(BUILD)/signoff/signoff_dropped.log \
	  || { cat $(BUILD)/signoff/signoff_dropped.log; echo "signoff-records-fails: the check failed for another reason"; exit 1; }
	@sed 's/^/caught /' $(BUILD)/signoff/signoff_dropped.log

# A release: the whole sign-off again under the release bars at both grades, where any open
# item fails. The sign-off refuses --record with --release, because a release compares its
# figures with the record, so the release runs follow the recorded ones.
release: signoff
	$(MAKE) -j 2 $(SIGNOFF_RELEASED)

$(SIGNOFF_RELEASED): signoff-released-%: $(GRADE_DESIGN)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS_EACH) --release --out $(BUILD)/signoff/$(patsubst $(FLOW_BLOCK)%,release%,$*)
