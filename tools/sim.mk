# Bench runs in Poppy and Verilator

SIM_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_DIR ?= $(SIM_ROOT)/build/sim
SIM_TOP := isu_slice_tb
SIM_PERIOD_NS ?= 1.0
SIM_THREADS ?= 4
SIM_SEED ?= 1

# One word a run, its plusargs joined by ':'
SIM_RUNS ?= test=workload test=random:seed=1 test=random:seed=2 test=random:seed=3 \
            test=forward test=fetch test=illegal test=meet test=core_reset \
            test=fabric_reset test=ahb test=ready test=saturate

SIM_SOURCES := -f rtl/files.f -f tb/bench.f
SIM_DEPENDS := $(wildcard $(SIM_ROOT)/rtl/*.sv $(SIM_ROOT)/rtl/files.f $(SIM_ROOT)/tb/*.sv \
                          $(SIM_ROOT)/tb/models/*.sv $(SIM_ROOT)/tb/bench.f)

POPPY_SIM := poppy sim --timescale 1ns/1ps --threads 1 --cache $(SIM_DIR)/poppy_cache \
             $(SIM_SOURCES) --top $(SIM_TOP) --seed $(SIM_SEED)

VERILATOR_BIN := $(SIM_DIR)/verilator/V$(SIM_TOP)

.PHONY: sim sim-verilator sim-build

# Run every entry in Poppy; a run passes only when its last line is BENCH PASS
sim:
	@mkdir -p $(SIM_DIR)
	@cd $(SIM_ROOT) && failed=0; \
	for run in $(SIM_RUNS); do \
	  plusargs="+$$(echo $$run | sed 's/:/ +/g')"; \
	  log=$(SIM_DIR)/poppy_$$(echo $$run | tr ':=' ',-').log; \
	  start=$$(date +%s.%N); \
	  $(POPPY_SIM) $$plusargs +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^\s*$$' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-28s pass  %6.1f s\n' "$$plusargs" $$seconds; \
	  else \
	    printf '%-28s FAIL  %6.1f s  %s\n' "$$plusargs" $$seconds $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Build the bench as the sign-off does
sim-build: $(VERILATOR_BIN)

$(VERILATOR_BIN): $(SIM_DEPENDS)
	@mkdir -p $(SIM_DIR)
	cd $(SIM_ROOT) && verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(SIM_TOP) $(SIM_SOURCES) -Mdir $(SIM_DIR)/verilator > $(SIM_DIR)/verilator_build.log 2>&1

# Verilator ends each run with report lines of its own, which start with '- '
sim-verilator: $(VERILATOR_BIN)
	@cd $(SIM_ROOT) && failed=0; \
	for run in $(SIM_RUNS); do \
	  plusargs="+$$(echo $$run | sed 's/:/ +/g')"; \
	  log=$(SIM_DIR)/verilator_$$(echo $$run | tr ':=' ',-').log; \
	  start=$$(date +%s.%N); \
	  $(VERILATOR_BIN) $$plusargs +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-28s pass  %6.1f s\n' "$$plusargs" $$seconds; \
	  else \
	    printf '%-28s FAIL  %6.1f s  %s\n' "$$plusargs" $$seconds $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Collector capture check, bound into the slice beside the bench
# Sign-off's bench may not reach inside the design, so the check has a file list of its own and runs here.
COLLECTOR_DIR ?= $(SIM_ROOT)/build/collector
COLLECTOR_SOURCES := $(SIM_SOURCES) -f tb/collector_check.f
COLLECTOR_RUNS = $(shell cd $(SIM_ROOT) && $(PYTHON) -c 'import json; \
  print(" ".join(run.lstrip("+").replace(" +", ":") for run in json.load(open("design.json"))["bench"]["plusargs"]))')

# Capture that each patched copy of the RTL adds, and the run that shows it
COLLECTOR_CASES := m99 m104
COLLECTOR_FAIL_m99 := u_collector_pair0.g_set[0].g_group[2].g_cycle[0] captured
COLLECTOR_FAIL_m104 := u_collector_pair1.g_set[1].g_group[3].g_cycle[2] captured
COLLECTOR_SELFTEST_RUN := +test=random +seed=1

.PHONY: collector-check collector-check-selftest $(addprefix collector-selftest-,$(COLLECTOR_CASES))

collector-check:
	$(MAKE) --no-print-directory sim SIM_DIR=$(COLLECTOR_DIR) SIM_SOURCES="$(COLLECTOR_SOURCES)" SIM_RUNS="$(COLLECTOR_RUNS)"

# Copy the RTL and apply one case's patch to the copy
$(COLLECTOR_DIR)/%/rtl.f: $(SIM_ROOT)/tests/cases/collector_%.patch $(wildcard $(SIM_ROOT)/rtl/*.sv) $(SIM_ROOT)/rtl/files.f
	rm -rf $(COLLECTOR_DIR)/$* && mkdir -p $(COLLECTOR_DIR)/$*
	cp -r $(SIM_ROOT)/rtl $(COLLECTOR_DIR)/$*/
	patch -p1 -d $(COLLECTOR_DIR)/$* < $<
	sed 's|^rtl/|$(COLLECTOR_DIR)/$*/rtl/|' $(SIM_ROOT)/rtl/files.f > $@

# The check must fail on each patched copy at the capture that its patch adds
$(addprefix collector-selftest-,$(COLLECTOR_CASES)): collector-selftest-%: $(COLLECTOR_DIR)/%/rtl.f
	cd $(SIM_ROOT) && ! poppy sim --timescale 1ns/1ps --threads 1 --cache $(COLLECTOR_DIR)/$*/poppy_cache \
	  -f $< -f tb/bench.f -f tb/collector_check.f --top $(SIM_TOP) --seed $(SIM_SEED) $(COLLECTOR_SELFTEST_RUN) \
	  +period_ns=$(SIM_PERIOD_NS) > $(COLLECTOR_DIR)/$*/selftest.log 2>&1
	grep -m1 -F 'BENCH FAIL: $(COLLECTOR_FAIL_$*)' $(COLLECTOR_DIR)/$*/selftest.log
	@echo "collector-check-selftest: the check failed on the $* copy of the RTL"

collector-check-selftest: $(addprefix collector-selftest-,$(COLLECTOR_CASES))

# Core reset spread check
# The check forces the core reset of bank control and issue half a period late, so it reaches inside the
# design and has a top and a file list of its own, like the collector check.
RESET_CHECK_DIR ?= $(SIM_ROOT)/build/reset_check
POPPY_RESET_CHECK = poppy sim --timescale 1ns/1ps --threads 1 --top isu_reset_check_tb --seed $(SIM_SEED) +seed=$(SIM_SEED)

# Message at which the check must fail on the copy of the RTL whose synchronizer asserts at once
RESET_CHECK_FAIL := BENCH FAIL: bank [0-9]+ word [0-9]+ holds [0-9a-f]+, neither its old value

.PHONY: reset-check reset-check-selftest

reset-check:
	@mkdir -p $(RESET_CHECK_DIR)
	@cd $(SIM_ROOT) && $(POPPY_RESET_CHECK) --cache $(RESET_CHECK_DIR)/poppy_cache -f rtl/files.f -f tb/reset_check.f \
	  2>&1 | tee $(RESET_CHECK_DIR)/reset_check.log; status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^\s*$$' $(RESET_CHECK_DIR)/reset_check.log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "reset-check: pass"; \
	else \
	  echo "reset-check: FAIL ($(RESET_CHECK_DIR)/reset_check.log)"; exit 1; \
	fi

# Copy the RTL and restore the asynchronous assertion of the reset synchronizer in the copy
$(RESET_CHECK_DIR)/async/rtl.f: $(SIM_ROOT)/tests/cases/reset_async.patch $(wildcard $(SIM_ROOT)/rtl/*.sv) $(SIM_ROOT)/rtl/files.f
	rm -rf $(RESET_CHECK_DIR)/async && mkdir -p $(RESET_CHECK_DIR)/async
	cp -r $(SIM_ROOT)/rtl $(RESET_CHECK_DIR)/async/
	patch -p1 -d $(RESET_CHECK_DIR)/async < $<
	sed 's|^rtl/|$(RESET_CHECK_DIR)/async/rtl/|' $(SIM_ROOT)/rtl/files.f > $@

reset-check-selftest: $(RESET_CHECK_DIR)/async/rtl.f
	cd $(SIM_ROOT) && ! $(POPPY_RESET_CHECK) --cache $(RESET_CHECK_DIR)/async/poppy_cache -f $< -f tb/reset_check.f \
	  > $(RESET_CHECK_DIR)/async/selftest.log 2>&1
	grep '^\[' $(RESET_CHECK_DIR)/async/selftest.log
	grep -m1 -E '$(RESET_CHECK_FAIL)' $(RESET_CHECK_DIR)/async/selftest.log
	@echo "reset-check-selftest: the check failed on the copy of the RTL whose synchronizer asserts at once"
