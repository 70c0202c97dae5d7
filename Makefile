# isu_slice: RTL to hand-off views

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include flow/eco.mk
include tools/synth.mk
include tools/sim.mk
include tools/equiv.mk
include tools/xcheck.mk
include tools/crossing.mk
include scripts/checks.mk

SIGNOFF_CONFIG := signoff/isu_slice.toml

.PHONY: help ci ci-signoff ci-eco ci-crossing ci-collector ci-flow early signoff own-checks own-checks-eco1

help:
	@echo "make bench       testbench runs on the RTL"
	@echo "make synth       synthesis to build/isu_slice/1_synth.v"
	@echo "make place       floorplan, grid, scan and placement"
	@echo "make crossing-sim       crossing test of the AHB slave against resets, three seeds"
	@echo "make crossing-selftest  the same test with 3 ns resets, which must fail"
	@echo "make collector-check    every bench run with the collector capture check bound into the slice"
	@echo "make collector-check-selftest  the same check on two patched copies of the RTL, which must fail"
	@echo "make ci          the checks that run on every landing"
	@echo "make eco1        the first ECO on the routed release 1.1 block"
	@echo "make eco1-sim    every bench run and the saturation test on the ECO's patched RTL"
	@echo "make signoff     every level from RTL to GDS, the ECO included, then sign-off and the own target checks"

# Checks on every landing
ci: ci-signoff ci-eco ci-crossing ci-collector ci-flow

ci-crossing: crossing-sim crossing-selftest

ci-collector: collector-check collector-check-selftest

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci

# The first ECO's patched sources: sign-off's source checks, every bench run, and
# the saturation test's failure on the release 1.1 RTL
ci-eco: eco1-sources eco1-sim eco1-saturate-selftest
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci_eco1

ci-flow: place check-place check-floorplan check-selftest equiv early

early: $(RESULTS_DIR)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(BUILD_DIR)/signoff/early

# Every level from RTL to GDS, then sign-off and the own target checks
# Release 1.1 is signed off first and its first ECO after it. Side by side,
# the two runs' routing checks wanted more than the machine's 47 GB at once,
# and the kernel stopped the ECO's run (run 20).
signoff: final eco1 sources eco1-removed
	@mkdir -p $(BUILD_DIR)/signoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD_DIR)/signoff/isu_slice.log; \
	  frozen=$${PIPESTATUS[0]}; \
	  signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD_DIR)/signoff/isu_slice_eco1.log; \
	  eco=$${PIPESTATUS[0]}; \
	  $(MAKE) own-checks; own=$$?; $(MAKE) own-checks-eco1; own_eco=$$?; \
	  tail -n 1 $(BUILD_DIR)/signoff/isu_slice.log $(BUILD_DIR)/signoff/isu_slice_eco1.log; \
	  exit $$(( frozen || eco || own || own_eco ))

SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_CONFIG := signoff/isu_slice_eco1.toml

# The targets that sign-off does not measure
own-checks: check-floorplan check-straps check-gds-layers check-scan check-vt check-clock check-xprop

# The same on the first ECO's layout and its patched RTL
# The floorplan check is not repeated, because it reads the placed design,
# which the ECO does not have, and sign-off's frozen check holds the pins,
# their order, the outline and every placed cell to release 1.1.
own-checks-eco1: $(ECO_DIR)/7_eco.odb $(ECO_GDS) $(ECO_DIR)/1_synth.v
	$(PYTHON) scripts/check_straps.py --def $(ECO_DIR)/7_eco.def --lef $(TECH_DIR)/asap7_tech_7m.lef
	$(KLAYOUT_PYTHON) scripts/check_gds_layers.py $(ECO_GDS)
	$(PYTHON) scripts/check_scan.py $(ECO_DIR)/7_eco.v --report $(REPORTS_DIR)/4_1_scan_chains.rpt
	$(PYTHON) scripts/check_vt_share.py $(ECO_DIR)/7_eco.def
	set -o pipefail; CLOCK_LAYOUT=$(ECO_DIR)/7_eco.odb $(PNR) scripts/check_clock_tree.tcl 2>&1 \
	  | tee $(ECO_LOGS)/check_clock.log | grep -E --line-buffered '^(check_clock_tree:|Error|\[ERROR)'
	$(MAKE) --no-print-directory xcheck xcheck-netlist XCHECK_ROOT=$(ECO_SRC) XCHECK_DIR=$(ECO_DIR)/xcheck \
	  XCHECK_NETLIST=$(ECO_DIR)/1_synth.v
