# Target checks that sign-off leaves to the project

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_CASES = $(SELFTEST_DIR)/checks
CLOCK_SPEF ?=

.PHONY: check-vt check-clock check-xprop check-own-selftest check-abstract check-abstract-selftest

# SLVT share of the logic cells, at most 25%
check-vt: $(RESULTS_DIR)/6_final.def
	$(PYTHON) $(CHECKS_ROOT)/scripts/check_vt_share.py $<

# Skew and insertion delay of clk and hclk at both corners
# Parasitics come from CLOCK_SPEF when it is set, else from the routes.
check-clock: $(RESULTS_DIR)/6_final.odb
	@mkdir -p $(LOG_DIR)
	set -o pipefail; CLOCK_LAYOUT=$< CLOCK_SPEF=$(CLOCK_SPEF) $(PNR) $(CHECKS_ROOT)/scripts/check_clock_tree.tcl 2>&1 \
	  | tee $(LOG_DIR)/check_clock.log | grep -E --line-buffered '^(check_clock_tree:|Error|\[ERROR)'

# Control outputs never unknown after reset, in the RTL and the synthesized netlist
check-xprop: xcheck xcheck-netlist

# Port slacks of each corner's timing model against the routed block
# Run it after make handoff: it reads the views and does not make them.
ABSTRACT_CORNERS ?= SS TT FF
check-abstract:
	@mkdir -p $(LOG_DIR)
	@failed=0; for corner in $(ABSTRACT_CORNERS); do \
	  ABSTRACT_CORNER=$$corner $(PNR) $(CHECKS_ROOT)/scripts/check_abstract.tcl 2>&1 \
	    | tee $(LOG_DIR)/check_abstract_$$corner.log; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || failed=1; \
	done; exit $$failed

# Run a check that must fail, and find the reason in its output: $(call expect_failure,NAME,REASON,COMMAND)
expect_failure = echo "check-own-selftest: $(1) on its bad case"; \
  { $(3); } > $(CHECKS_CASES)/$(1).log 2>&1 \
    && { echo "check-own-selftest: FAIL $(1) passed its bad case"; exit 1; }; \
  grep -E -m1 '$(2)' $(CHECKS_CASES)/$(1).log \
    || { echo "check-own-selftest: FAIL $(1) failed for another reason ($(CHECKS_CASES)/$(1).log)"; exit 1; }

# Each check must fail on its bad case
check-own-selftest: $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.odb
	@mkdir -p $(CHECKS_CASES)
	$(PYTHON) $(CHECKS_ROOT)/tests/cases/make_check_cases.py --netlist $(RESULTS_DIR)/6_final.v \
	  --rtl-list $(CHECKS_ROOT)/rtl/files.f --out $(CHECKS_CASES)
	@$(call expect_failure,vt,FAIL SLVT,$(PYTHON) $(CHECKS_ROOT)/scripts/check_vt_share.py $(CHECKS_CASES)/slvt_heavy.v)
	@$(call expect_failure,clock,FAIL clk skew,CLOCK_LAYOUT=$(RESULTS_DIR)/6_final.odb CLOCK_SKEW_LIMIT=1 \
	  $(PNR) $(CHECKS_ROOT)/scripts/check_clock_tree.tcl)
	@$(call expect_failure,xprop,alu_illegal is [xz],$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xcheck \
	  XCHECK_NAME=undriven XCHECK_RTL_LIST=$(CHECKS_CASES)/undriven_rtl/files.f)
	@echo "check-own-selftest: every check failed on its bad case"

# The timing model check must fail on the slow model timed at the fast corner
check-abstract-selftest:
	@mkdir -p $(CHECKS_CASES)
	@$(call expect_failure,abstract,check_abstract: FAIL .*west inputs,ABSTRACT_CORNER=FF \
	  ABSTRACT_LIB=$(HANDOFF_DIR)/isu_slice_SS.lib ABSTRACT_WORK=$(CHECKS_CASES)/abstract \
	  $(PNR) $(CHECKS_ROOT)/scripts/check_abstract.tcl)
	@echo "check-abstract-selftest: the check failed on the slow model at the fast corner"
