# Four-state runs of the control-output check in Poppy

XCHECK_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
XCHECK_DIR ?= $(XCHECK_ROOT)/build/xcheck
XCHECK_NAME ?= rtl
XCHECK_RTL_LIST ?= rtl/files.f
XCHECK_NETLIST ?= $(XCHECK_ROOT)/build/isu_slice/1_synth.v
XCHECK_TIMEOUT ?= 900
XCHECK_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

# Registers and SRAM words start unknown, as Poppy leaves them without --x-initial or -initreg.
POPPY_XCHECK = timeout $(XCHECK_TIMEOUT) poppy sim --timescale 1ns/1ps --threads 1 \
  --cache $(XCHECK_DIR)/poppy_cache --top isu_slice_xcheck_tb --seed 1

# Pass a run only on exit 0 with BENCH PASS as its last line: $(call xcheck_judge,LOG)
xcheck_judge = status=$${PIPESTATUS[0]}; \
  if [ $$status -eq 0 ] && [ "$$(grep -v '^\s*$$' $(1) | tail -n 1)" = "BENCH PASS" ]; then \
    echo "xcheck: pass ($(1))"; \
  else \
    echo "xcheck: FAIL, exit $$status ($(1))"; exit 1; \
  fi

.PHONY: xcheck xcheck-netlist

# The RTL with the project's SRAM and clock-gate models
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@cd $(XCHECK_ROOT) && $(POPPY_XCHECK) -f $(XCHECK_RTL_LIST) tb/models/ICGx1_ASAP7_75t_R.sv -f tb/xcheck/xcheck.f \
	  2>&1 | tee $(XCHECK_DIR)/$(XCHECK_NAME).log; $(call xcheck_judge,$(XCHECK_DIR)/$(XCHECK_NAME).log)

# Copy the kit's cell models once for each threshold flavour
# The copies rename the cells and leave out the shared primitives, which the
# RVT files already define.
$(XCHECK_DIR)/cells/%.v: $(XCHECK_CELL_MODELS)
	@mkdir -p $(@D)
	for model in $(XCHECK_CELL_MODELS); do \
	  awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $$model \
	    | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g'; \
	done > $@

# The synthesized netlist with the kit's cell models, timing checks off
xcheck-netlist: $(XCHECK_NETLIST) $(XCHECK_DIR)/cells/L.v $(XCHECK_DIR)/cells/SL.v
	@cd $(XCHECK_ROOT) && $(POPPY_XCHECK) -nospecify $(XCHECK_CELL_MODELS) $(XCHECK_DIR)/cells/L.v $(XCHECK_DIR)/cells/SL.v \
	  $(XCHECK_NETLIST) -f tb/xcheck/xcheck.f \
	  2>&1 | tee $(XCHECK_DIR)/netlist.log; $(call xcheck_judge,$(XCHECK_DIR)/netlist.log)
