# Crossing test of the AHB slave in Poppy

CROSSING_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CROSSING_DIR ?= $(CROSSING_ROOT)/build/crossing
CROSSING_SEEDS ?= 1 2 3
CROSSING_TIMEOUT ?= 120

POPPY_CROSSING = timeout $(CROSSING_TIMEOUT) poppy sim --timescale 1ns/1ps --threads 1 \
  --cache $(CROSSING_DIR)/poppy_cache -f tb/crossing/crossing.f --top isu_ahb_crossing_tb

.PHONY: crossing-sim crossing-selftest

# Run each seed with the specified 20 ns resets; every run must end with BENCH PASS and exit 0
crossing-sim:
	@mkdir -p $(CROSSING_DIR)
	@cd $(CROSSING_ROOT) && failed=0; \
	for seed in $(CROSSING_SEEDS); do \
	  log=$(CROSSING_DIR)/seed_$$seed.log; \
	  start=$$(date +%s.%N); \
	  $(POPPY_CROSSING) --seed $$seed +seed=$$seed > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^\s*$$' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'crossing seed %-3s pass  %5.1f s\n' $$seed $$seconds; \
	  else \
	    printf 'crossing seed %-3s FAIL  %5.1f s  exit %s  %s\n' $$seed $$seconds $$status $$log; \
	    grep -E '^FAIL|^BENCH' $$log | head -n 5; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Hold both resets for 3 ns, below the specified minimum; the bench must report BENCH FAIL
crossing-selftest:
	@mkdir -p $(CROSSING_DIR)
	@cd $(CROSSING_ROOT) && log=$(CROSSING_DIR)/reset_3ns.log; \
	$(POPPY_CROSSING) --seed 1 +seed=1 +reset_ns=3 > $$log 2>&1; status=$$?; \
	last="$$(grep -v '^\s*$$' $$log | tail -n 1)"; \
	grep -E '^\[|^FAIL' $$log; \
	echo "last line: $$last (exit $$status)"; \
	case "$$last" in \
	  "BENCH FAIL"*) echo "crossing-selftest: pass, the 3 ns resets were caught ($$log)" ;; \
	  *) echo "crossing-selftest: FAIL, the 3 ns resets went unreported ($$log)"; exit 1 ;; \
	esac
