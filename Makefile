# Menkent-TCR: RTL to GDS and sign-off for the flat block menkent_tcr

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
CONFIG := signoff/menkent_tcr.toml
THREADS ?= 8
SIGNOFF_JOBS ?= $(THREADS)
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

.PHONY: help lint bench mutants early floorplan-check ci ci-flow signoff release overview

help:
	@echo "make lint | bench | mutants | ci | model | synth | floorplan | place | signoff | release"

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module menkent_tcr $(MODELS) $(RTL)

# function checks of the sign-off tool on the RTL and bench
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/mutants

# constraints and taps on the placed database
early: $(BUILD)/flow/place.odb
	signoff run $(CONFIG) --early $(BUILD)/flow/place.odb -j $(THREADS) --out $(BUILD)/signoff/early

# the placed design and the flow's settings against the floorplan, then the same check on
# a copy with one bank turned, which it must reject
floorplan-check: $(BUILD)/flow/place.odb
	env FLOW_BUILD=$(BUILD)/flow openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl
	$(MAKE) floorplan-check-fails

# what every landing runs: the function checks beside the flow to global placement
ci:
	$(MAKE) model-check
	$(MAKE) -j 2 mutants ci-flow

ci-flow: ci-place
	$(MAKE) early floorplan-check scan-check scan-check-fails

# the small picture of the README: macros, regions and clock trees
overview: $(FLOW_BUILD)/overview.png

$(FLOW_BUILD)/overview.png: $(FLOW_BUILD)/final.odb flow/lib/overview.tcl
	$(call flow_run,overview,$(FLOW_ENV) QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -no_settings -threads $(FLOW_THREADS) flow/lib/overview.tcl)
	@test -s $@ || { tail -n 30 $(FLOW_BUILD)/overview.log; echo "overview: no picture written"; exit 1; }

# the block from a clean checkout to GDS, the project's own checks, the hand-off views and
# the whole sign-off, outside CI
signoff: gds
	$(MAKE) backend-checks backend-checks-fail scan-check scan-check-fails floorplan-check views overview
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --record $(SIGNOFF_FLAGS)
	$(MAKE) views-signoff-compare

# A release: the whole sign-off again under the release bars, where any open item fails.
# The sign-off refuses --record with --release, because a release compares its figures with
# the record, so the release run follows the recorded one.
release: signoff
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff/release
