# Billow-RFC build

SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= $(ROOT)/build
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
# --release for the release run, which also requires that nothing is pending
SIGNOFF_FLAGS ?=

.DEFAULT_GOAL := help

include $(ROOT)/flow/flow.mk
include $(ROOT)/scripts/checks.mk
include $(ROOT)/scripts/targets.mk
include $(ROOT)/scripts/handoff.mk
include $(ROOT)/scripts/eco.mk

.PHONY: help cases test-model bench-slice bench-top ci-function early-slice early-top equiv-slice ci

help:
	@echo "make ci          what continuous integration runs"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make test-model  the reference model's own tests"
	@echo "make final       both levels to GDS; make eco-top, the top's timing ECO"
	@echo "make signoff     every level from a clean build, the sign-off command and the own checks"
	@echo "make handoff     the views for chip integration and their manifest, in build/handoff"

# Regenerate the bench's case files from the reference model
cases:
	$(PYTHON) model/gen_cases.py

# Test the reference model
test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# Run the function checks of each level, each into its own folder
ci-function:
	$(SIGNOFF) run signoff/billow_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD_DIR)/signoff/ci_slice_function
	$(SIGNOFF) run signoff/billow_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD_DIR)/signoff/ci_top_function

# Judge the constraints before routing: the slice on its placed DEF, the top on its netlist
early-slice: gp-slice
	$(SIGNOFF) run signoff/billow_slice.toml -j $(SIGNOFF_JOBS) \
	  --early $(SLICE_RESULTS)/3_3_place_gp.def --out $(BUILD_DIR)/signoff/early_slice

early-top: synth-top
	$(SIGNOFF) run signoff/billow_top.toml -j $(SIGNOFF_JOBS) \
	  --early $(TOP_DIR)/synth/billow_top.v --out $(BUILD_DIR)/signoff/early_top

ci: test-model xcheck-slice-rtl xcheck-top-rtl ci-function ci-slice equiv-slice scan-check-slice early-slice early-top
	@echo "== continuous integration passed"

# Write the top's bump feed points for the sign-off configuration from its final layout
bumps: $(TOP_RESULTS)/6_final.def
	$(PYTHON) scripts/bump_sources.py --def $< --out signoff/billow_top.bumps.toml

# Build every level to GDS, the top's ECO included, and run the sign-off command and the project's own checks
ECO_NETLIST = $(TOP_RESULTS)/7_eco.v
ECO_SPEF = $(TOP_RESULTS)/7_eco.spef
.PHONY: signoff
signoff: final eco-top
	$(SIGNOFF) run signoff/billow_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/billow_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) level-checks FLAT_FROM=flow FLAT_TOP_NETLIST=$(ECO_NETLIST) flat_top_spef=$(ECO_SPEF)
	$(MAKE) scan-check-slice scan-check-top xcheck-slice xcheck-top \
	  CHECK_SLICE_NETLIST=$(SLICE_RESULTS)/6_final.v CHECK_TOP_STAGE=7_eco
