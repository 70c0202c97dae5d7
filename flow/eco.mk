# First ECO: saturating illegal-bundle counters on the routed release 1.1 block

ECO_NAME := eco1
ECO_DIR ?= $(BUILD_DIR)/isu_slice_eco1
ECO_SRC := $(ECO_DIR)/src
ECO_REPORTS := $(ECO_DIR)/reports
ECO_LOGS := $(ECO_DIR)/logs
ECO_PATCHES := $(FLOW_ROOT)/eco/eco1_rtl.patch $(FLOW_ROOT)/eco/eco1_bench.patch
ECO_REGISTERS := u_intake.illegal_count_q*
ECO_GDS := $(ECO_DIR)/7_eco.gds

ECO_COPIED := $(shell cd $(FLOW_ROOT) && ls rtl/*.sv rtl/files.f tb/*.sv tb/bench.f tb/models/*.sv tb/xcheck/* constraints/*.sdc)

.PHONY: eco1 eco1-sources eco1-synth eco1-removed eco1-handoff check-abstract-eco1 eco1-picture eco1-readme-picture

# Copy the RTL, the bench and the constraints, and apply the patches to the copy
# The frozen sources stay as they are, so that make still rebuilds release 1.1.
$(addprefix $(ECO_SRC)/,$(ECO_COPIED)) &: $(foreach file,$(addprefix $(FLOW_ROOT)/,$(ECO_COPIED)) $(ECO_PATCHES),$(call stamp,$(file)))
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	cd $(FLOW_ROOT) && cp --parents $(ECO_COPIED) $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SRC).new < $$patch || exit 1; done
	rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)

eco1-sources: $(addprefix $(ECO_SRC)/,$(ECO_COPIED))

# Find the new logic of the changed registers, up to the registers and ports of the frozen layout
$(ECO_DIR)/eco_patch.tcl: $(foreach file,$(ECO_DIR)/1_synth.v $(RESULTS_DIR)/6_final.v \
    $(FLOW_ROOT)/flow/eco_cone.py,$(call stamp,$(file)))
	@mkdir -p $(ECO_LOGS)
	set -o pipefail; $(PYTHON) $(FLOW_ROOT)/flow/eco_cone.py --netlist $(ECO_DIR)/1_synth.v \
	  --frozen-layout $(RESULTS_DIR)/6_final.v --lef $(CELL_LEF) --registers '$(ECO_REGISTERS)' --prefix $(ECO_NAME)_ \
	  --out $@ | tee $(ECO_LOGS)/7_eco_cone.log

# Patch the routed database
$(ECO_DIR)/7_eco.odb $(ECO_DIR)/7_eco.def $(ECO_DIR)/7_eco.v &: \
    $(foreach file,$(FLOW_COMMON) $(RESULTS_DIR)/6_final.odb $(ECO_DIR)/eco_patch.tcl \
      $(addprefix $(FLOW_ROOT)/flow/,corners.tcl eco.tcl),$(call stamp,$(file)))
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_REPORTS) ECO_START=$(RESULTS_DIR)/6_final.odb ECO_PATCH=$(ECO_DIR)/eco_patch.tcl \
	  ECO_NAME=$(ECO_NAME) $(TIME_CMD) -o $(ECO_REPORTS)/7_eco.time $(call PNR_LOGGED,$(ECO_LOGS)/7_eco.log,$(FLOW_ROOT)/flow/eco.tcl)
	@cat $(ECO_REPORTS)/7_eco.time

$(ECO_GDS): $(foreach file,$(ECO_DIR)/7_eco.def $(TECH_DIR)/asap7_7m.lyt $(FLOW_ROOT)/flow/stream_gds.py,$(call stamp,$(file)))
	$(KLAYOUT_PYTHON) $(FLOW_ROOT)/flow/stream_gds.py --def $(ECO_DIR)/7_eco.def --tech $(TECH_DIR)/asap7_7m.lyt \
	  --lef $(CELL_LEF) --gds $(CELL_GDS) --top isu_slice --out $@ > $(ECO_LOGS)/7_gds.log 2>&1

eco1: $(ECO_DIR)/7_eco.odb $(ECO_GDS)

# Rewrite sign-off's list of the cells that the ECO removed
eco1-removed: $(ECO_DIR)/7_eco.odb
	$(PYTHON) $(FLOW_ROOT)/flow/write_removed.py --removed $(ECO_REPORTS)/7_eco_removed.rpt \
	  --out $(FLOW_ROOT)/signoff/isu_slice_eco1.removed.toml

# Hand-off views of the ECO block, one session a corner as for release 1.1
ECO_HANDOFF := $(ECO_DIR)/handoff
$(ECO_HANDOFF)/isu_slice_%.lib: $(foreach file,$(FLOW_COMMON) $(SHIFT_SDC_FILE) $(ECO_DIR)/7_eco.odb \
    $(FLOW_ROOT)/flow/handoff.tcl,$(call stamp,$(file)))
	@mkdir -p $(ECO_HANDOFF) $(ECO_LOGS)
	HANDOFF_CORNER=$* RESULTS_DIR=$(ECO_DIR) HANDOFF_LAYOUT=$(ECO_DIR)/7_eco.odb \
	  $(call PNR_LOGGED,$(ECO_LOGS)/handoff_$*.log,$(FLOW_ROOT)/flow/handoff.tcl)

$(ECO_HANDOFF)/isu_slice_pins.csv: $(ECO_HANDOFF)/isu_slice_SS.lib \
    $(foreach file,$(ECO_DIR)/7_eco.def $(FLOW_ROOT)/flow/write_pins.py,$(call stamp,$(file)))
	$(PYTHON) $(FLOW_ROOT)/flow/write_pins.py --def $(ECO_DIR)/7_eco.def --lef $(ECO_HANDOFF)/isu_slice.lef --out $@

# Compare the ECO block's pins with release 1.1's: the pin list and the LEF's pins must be equal
eco1-handoff: $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/isu_slice_$(corner).lib) $(ECO_HANDOFF)/isu_slice_pins.csv \
    $(ECO_GDS) $(HANDOFF_DIR)/isu_slice_pins.csv $(HANDOFF_DIR)/isu_slice_SS.lib
	cp $(ECO_GDS) $(ECO_HANDOFF)/isu_slice.gds
	diff <(grep -v '^#' $(HANDOFF_DIR)/isu_slice_pins.csv) <(grep -v '^#' $(ECO_HANDOFF)/isu_slice_pins.csv)
	diff <(awk '$$1 == "PIN" {pin = 1} pin {print} $$1 == "END" && NF == 2 {pin = 0}' $(HANDOFF_DIR)/isu_slice.lef) \
	  <(awk '$$1 == "PIN" {pin = 1} pin {print} $$1 == "END" && NF == 2 {pin = 0}' $(ECO_HANDOFF)/isu_slice.lef)
	@echo "eco1-handoff: the pin list and the LEF's pins equal release 1.1's"
	@ls -l $(ECO_HANDOFF)

handoff: eco1-handoff

check-abstract-eco1:
	$(MAKE) --no-print-directory check-abstract RESULTS_DIR=$(ECO_DIR) LOG_DIR=$(ECO_LOGS) \
	  ABSTRACT_LAYOUT=$(ECO_DIR)/7_eco.odb

# Picture of the counters' window: new cells red, counter registers blue, other start cells grey
$(ECO_REPORTS)/7_eco.png: $(foreach file,$(ECO_DIR)/7_eco.def $(FLOW_ROOT)/flow/draw_eco.py,$(call stamp,$(file)))
	$(PYTHON) $(FLOW_ROOT)/flow/draw_eco.py --def $(ECO_DIR)/7_eco.def --lef $(CELL_LEF) --area 26 167 56 211 \
	  --prefix $(ECO_NAME)_ --out $@

eco1-picture: $(ECO_REPORTS)/7_eco.png

# Commit the window picture with the figures it goes with
# doc/isu_slice_eco1_window.png is generated by flow/draw_eco.py from the ECO's DEF.
eco1-readme-picture: $(ECO_REPORTS)/7_eco.png
	convert $< +dither -colors 16 -strip $(FLOW_ROOT)/doc/isu_slice_eco1_window.png
