# isu_slice: RTL to hand-off views

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include tools/synth.mk
include tools/sim.mk
include tools/equiv.mk
include tools/xcheck.mk
include tools/crossing.mk
include scripts/checks.mk

SIGNOFF_CONFIG := signoff/isu_slice.toml

.PHONY: help ci ci-signoff ci-crossing ci-collector ci-reset ci-flow early signoff own-checks

help:
	@echo "make sim         testbench runs on the RTL"
	@echo "make synth       synthesis to build/isu_slice/1_synth.v"
	@echo "make place       floorplan, grid, scan and placement"
	@echo "make crossing-sim       crossing test of the AHB slave against resets, three seeds"
	@echo "make crossing-selftest  the same test with 3 ns resets, which must fail"
	@echo "make collector-check    every bench run with the collector capture check bound into the slice"
	@echo "make collector-check-selftest  the same check on two patched copies of the RTL, which must fail"
	@echo "make reset-check        the core reset reaching bank control and issue half a period late"
	@echo "make reset-check-selftest  the same check on a copy of the RTL whose reset asserts at once, which must fail"
	@echo "make ci          the checks that run on every landing"
	@echo "make signoff     RTL to GDS, then sign-off and the own target checks"

# Checks on every landing
ci: ci-signoff ci-crossing ci-collector ci-reset ci-flow

ci-crossing: crossing-sim crossing-selftest

ci-collector: collector-check collector-check-selftest

ci-reset: reset-check reset-check-selftest

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci

ci-flow: place check-place check-floorplan check-selftest equiv early

early: $(RESULTS_DIR)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD_DIR)/signoff/early

# RTL to GDS, then sign-off and the own target checks
signoff: final sources
	@mkdir -p $(BUILD_DIR)/signoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD_DIR)/signoff/isu_slice.log; \
	  status=$${PIPESTATUS[0]}; \
	  $(MAKE) own-checks; own=$$?; \
	  tail -n 1 $(BUILD_DIR)/signoff/isu_slice.log; \
	  exit $$(( status || own ))

SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=

# The targets that sign-off does not measure
own-checks: check-floorplan check-straps check-gds-layers check-scan check-vt check-clock check-xprop
