# Synthesis tool

SYNTH_EXE ?= gatesyn
SYNTH_THREADS ?= 8
RTL_FILES := $(shell grep -v '^\s*\(#\|//\|$$\)' $(FLOW_ROOT)/rtl/files.f)

# Synthesize the RTL at the slow corner against the functional constraints
$(RESULTS_DIR)/1_synth.v: $(foreach file,$(addprefix $(FLOW_ROOT)/,$(RTL_FILES) rtl/files.f tools/synth.tcl tools/synth.mk) \
    $(FLOW_ROOT)/constraints/isu_slice_func.sdc,$(call stamp,$(file)))
	@mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	cd $(FLOW_ROOT) && $(SYNTH_EXE) tools/synth.tcl $(RESULTS_DIR) $(SYNTH_THREADS) > $(LOG_DIR)/1_synth.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }
	grep -A4 '^cells\|^registers\|^area\|^worst' $(LOG_DIR)/1_synth.log | head -12 | tee $(REPORTS_DIR)/1_synth.rpt

synth: $(RESULTS_DIR)/1_synth.v
.PHONY: synth

