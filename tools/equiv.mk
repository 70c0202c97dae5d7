# Equivalence check of the last netlist against the RTL

EQUIV_EXE ?= eqcheck
EQUIV_THREADS ?= 8
EQUIV_NETLIST ?= $(RESULTS_DIR)/4_place.v
EQUIV_DIR = $(shell realpath -m $(BUILD_DIR))/equiv
EQUIV_LIBS = $(wildcard $(foreach group,INVBUF SIMPLE AO OA SEQ,$(foreach vt,L R SL,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

.PHONY: equiv

# Prove the netlist equal to the RTL in functional mode, scan outputs aside.
# The checker refuses links and inputs in its own folder, so it runs in the
# real build folder with its inputs one folder below.
equiv: $(EQUIV_NETLIST)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_EXE) ref --top isu_slice $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v -f rtl/files.f > $(EQUIV_DIR)/ref.log 2>&1
	$(PYTHON) tools/equiv_netlist.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'isu_slice'"; \
	  echo "verilog_design2_top: 'isu_slice'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'hclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep 'Verdict' run.log | tee $(REPORTS_DIR)/equiv.rpt; exit $$status
comma := ,
