# Physical flow of isu_slice: technology, floorplan, power grid, placement

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef PNR
include $(FLOW_ROOT)/tools/pnr.mk
endif

BUILD_DIR ?= $(FLOW_ROOT)/build
TECH_DIR ?= $(BUILD_DIR)/tech
RESULTS_DIR ?= $(BUILD_DIR)/isu_slice
REPORTS_DIR ?= $(RESULTS_DIR)/reports
LOG_DIR ?= $(RESULTS_DIR)/logs
STAMP_DIR ?= $(BUILD_DIR)/stamps
SELFTEST_DIR ?= $(BUILD_DIR)/selftest
SYNTH_NETLIST ?= $(RESULTS_DIR)/1_synth.v
FINAL_GDS ?= $(RESULTS_DIR)/6_final.gds
SDC_FILE ?= $(FLOW_ROOT)/constraints/isu_slice_func.sdc
CORE_CELL_AREA ?=
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)
OPENROAD_EXE ?= openroad
KLAYOUT ?= klayout
TIME_CMD ?= /usr/bin/time -f '%e s wall, %U s user, %M kB peak'
export TECH_DIR RESULTS_DIR REPORTS_DIR SYNTH_NETLIST SDC_FILE CORE_CELL_AREA PYTHON

.PHONY: sources handoff readme-picture route-repair check-place tech floorplan pdn scan stitch place cts route final check-scan check-scan-selftest place-picture overview-picture check-floorplan check-straps check-gds-layers check-selftest FORCE

# Content stamps
# A stamp is rewritten only when the sum of its file changes, so that a stage
# reruns on new content and not on a new date.
stamp = $(STAMP_DIR)$(abspath $(1)).sha
$(STAMP_DIR)/%.sha: /% FORCE
	@mkdir -p $(@D)
	@sum=$$(sha256sum $< | cut -d' ' -f1); \
	  if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; fi

# The stage inputs that are not files
VARIABLES_STAMP := $(STAMP_DIR)/variables.txt
$(VARIABLES_STAMP): FORCE
	@mkdir -p $(@D)
	@echo '$(SYNTH_NETLIST) $(SDC_FILE) $(CORE_CELL_AREA) $(PNR)' > $@.new; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Seven-layer technology
TECH_SCRIPTS := $(FLOW_ROOT)/tech/make_tech.py $(FLOW_ROOT)/tech/check_tech.py $(FLOW_ROOT)/tech/check_load.tcl
TECH_FILES := $(addprefix $(TECH_DIR)/,asap7_tech_7m.lef asap7_7m.lyt asap7_7m.lyp asap7_7m.lydrc \
  make_tracks.tcl setRC.tcl fastroute.tcl)

$(TECH_FILES) &: $(foreach file,$(TECH_SCRIPTS) $(FLOW_ROOT)/tools/pnr.mk,$(call stamp,$(file)))
	$(PYTHON) $(FLOW_ROOT)/tech/make_tech.py $(TECH_DIR)
	TECH_DIR=$(TECH_DIR) $(PNR) $(FLOW_ROOT)/tech/check_load.tcl

tech: $(TECH_FILES)

# Stages
FLOW_COMMON := $(addprefix $(FLOW_ROOT)/,flow/settings.tcl flow/load.tcl tools/pnr.mk tools/pnr_hooks.tcl) \
  $(TECH_DIR)/asap7_tech_7m.lef $(TECH_DIR)/make_tracks.tcl $(TECH_DIR)/setRC.tcl $(TECH_DIR)/fastroute.tcl \
  $(SDC_FILE)

define run_stage
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(TIME_CMD) -o $(REPORTS_DIR)/$(1).time $(call PNR_LOGGED,$(LOG_DIR)/$(1).log,$(FLOW_ROOT)/flow/$(2).tcl)
	@cat $(REPORTS_DIR)/$(1).time
endef

$(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/2_floorplan.def &: \
    $(foreach file,$(FLOW_COMMON) $(SYNTH_NETLIST) $(addprefix $(FLOW_ROOT)/flow/,floorplan.tcl plan_floorplan.py plan_pins.py),$(call stamp,$(file))) \
    $(VARIABLES_STAMP)
	$(call run_stage,2_floorplan,floorplan)

$(RESULTS_DIR)/3_pdn.odb $(RESULTS_DIR)/3_pdn.def &: \
    $(foreach file,$(FLOW_COMMON) $(RESULTS_DIR)/2_floorplan.odb $(FLOW_ROOT)/flow/pdn.tcl,$(call stamp,$(file)))
	$(call run_stage,3_pdn,pdn)

$(RESULTS_DIR)/3_scan.odb $(RESULTS_DIR)/3_scan.def &: \
    $(foreach file,$(FLOW_COMMON) $(RESULTS_DIR)/3_pdn.odb $(FLOW_ROOT)/flow/scan_swap.tcl,$(call stamp,$(file)))
	$(call run_stage,3_scan,scan_swap)

$(RESULTS_DIR)/4_1_stitch.odb $(RESULTS_DIR)/4_1_stitch.def $(RESULTS_DIR)/4_1_stitch.v &: \
    $(foreach file,$(FLOW_COMMON) $(RESULTS_DIR)/3_scan.odb $(addprefix $(FLOW_ROOT)/flow/,scan_stitch.tcl plan_scan.py),$(call stamp,$(file)))
	$(call run_stage,4_1_stitch,scan_stitch)

$(RESULTS_DIR)/4_place.odb $(RESULTS_DIR)/4_place.def $(RESULTS_DIR)/4_place.v &: \
    $(foreach file,$(FLOW_COMMON) $(RESULTS_DIR)/4_1_stitch.odb $(addprefix $(FLOW_ROOT)/flow/,corners.tcl place.tcl),$(call stamp,$(file)))
	$(call run_stage,4_place,place)

$(REPORTS_DIR)/4_place.png: $(foreach file,$(RESULTS_DIR)/4_place.def $(FLOW_ROOT)/flow/draw_placement.tcl,$(call stamp,$(file)))
	QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -no_splash -exit $(FLOW_ROOT)/flow/draw_placement.tcl \
	  > $(LOG_DIR)/4_place_picture.log 2>&1

$(RESULTS_DIR)/5_cts.odb $(RESULTS_DIR)/5_cts.def &: \
    $(foreach file,$(FLOW_COMMON) $(RESULTS_DIR)/4_place.odb $(addprefix $(FLOW_ROOT)/flow/,corners.tcl cts.tcl),$(call stamp,$(file)))
	$(call run_stage,5_cts,cts)

$(RESULTS_DIR)/5_2_route.odb $(RESULTS_DIR)/5_2_route.def &: \
    $(foreach file,$(FLOW_COMMON) $(RESULTS_DIR)/5_cts.odb $(addprefix $(FLOW_ROOT)/flow/,corners.tcl route.tcl),$(call stamp,$(file)))
	$(call run_stage,5_route,route)

$(RESULTS_DIR)/5_3_repair.odb $(RESULTS_DIR)/5_3_repair.def &: \
    $(foreach file,$(FLOW_COMMON) $(RESULTS_DIR)/5_2_route.odb $(addprefix $(FLOW_ROOT)/flow/,corners.tcl route_repair.tcl),$(call stamp,$(file)))
	$(call run_stage,5_3_repair,route_repair)

$(RESULTS_DIR)/6_final.odb $(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v &: \
    $(foreach file,$(FLOW_COMMON) $(RESULTS_DIR)/5_3_repair.odb $(addprefix $(FLOW_ROOT)/flow/,corners.tcl finish.tcl),$(call stamp,$(file)))
	$(call run_stage,6_final,finish)

# Stream the final layout with the cells' GDS and the seven-layer layer map
# The SRAMs have no GDS and stay empty cells.
CELL_LEF := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
CELL_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(FINAL_GDS): $(foreach file,$(RESULTS_DIR)/6_final.def $(TECH_DIR)/asap7_7m.lyt $(FLOW_ROOT)/flow/stream_gds.py,$(call stamp,$(file)))
	$(KLAYOUT_PYTHON) $(FLOW_ROOT)/flow/stream_gds.py --def $(RESULTS_DIR)/6_final.def --tech $(TECH_DIR)/asap7_7m.lyt \
	  --lef $(CELL_LEF) --gds $(CELL_GDS) --top isu_slice --out $@ > $(LOG_DIR)/6_gds.log 2>&1

$(REPORTS_DIR)/6_final.png: $(foreach file,$(RESULTS_DIR)/6_final.def $(FLOW_ROOT)/flow/draw_routing.tcl,$(call stamp,$(file)))
	QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -no_splash -exit $(FLOW_ROOT)/flow/draw_routing.tcl \
	  > $(LOG_DIR)/6_final_picture.log 2>&1

# Overview picture of the SRAMs, the units and the supply straps
OVERVIEW_INPUTS := $(RESULTS_DIR)/6_final.def $(addprefix $(FLOW_ROOT)/flow/,draw_overview.py settings.tcl)
$(REPORTS_DIR)/6_overview.png $(REPORTS_DIR)/6_overview_small.png &: $(foreach file,$(OVERVIEW_INPUTS),$(call stamp,$(file)))
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	$(KLAYOUT_PYTHON) $(FLOW_ROOT)/flow/draw_overview.py --def $(RESULTS_DIR)/6_final.def --lef $(CELL_LEF) \
	  --settings $(FLOW_ROOT)/flow/settings.tcl --out $(REPORTS_DIR)/6_overview.png \
	  --small $(REPORTS_DIR)/6_overview_small.png 2>&1 | tee $(LOG_DIR)/6_overview.log; exit $${PIPESTATUS[0]}

floorplan: $(RESULTS_DIR)/2_floorplan.odb
pdn: $(RESULTS_DIR)/3_pdn.odb
scan: $(RESULTS_DIR)/3_scan.odb
stitch: $(RESULTS_DIR)/4_1_stitch.odb
cts: $(RESULTS_DIR)/5_cts.odb
route: $(RESULTS_DIR)/5_2_route.odb
route-repair: $(RESULTS_DIR)/5_3_repair.odb
final: $(RESULTS_DIR)/6_final.odb $(FINAL_GDS) $(REPORTS_DIR)/6_final.png
place: $(RESULTS_DIR)/4_place.odb $(REPORTS_DIR)/4_place.png
place-picture: $(REPORTS_DIR)/4_place.png
overview-picture: $(REPORTS_DIR)/6_overview.png

# Own checks

check-floorplan: $(RESULTS_DIR)/4_place.def
	$(PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --def $< --tech-dir $(TECH_DIR) \
	  --settings $(FLOW_ROOT)/flow/settings.tcl

# Rewrite the sign-off feed points from the grid
sources: $(RESULTS_DIR)/3_pdn.def
	$(PYTHON) $(FLOW_ROOT)/flow/write_sources.py --def $< --out $(FLOW_ROOT)/signoff/isu_slice.sources.toml

check-straps: $(RESULTS_DIR)/3_pdn.def
	$(PYTHON) $(FLOW_ROOT)/scripts/check_straps.py --def $< --lef $(TECH_DIR)/asap7_tech_7m.lef

check-gds-layers:
	$(KLAYOUT_PYTHON) $(FLOW_ROOT)/scripts/check_gds_layers.py $(FINAL_GDS)

# Shift every scan chain of the stitched netlist
check-scan: $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/4_1_stitch.odb
	$(PYTHON) $(FLOW_ROOT)/scripts/check_scan.py $< --report $(REPORTS_DIR)/4_1_scan_chains.rpt

check-scan-selftest: $(RESULTS_DIR)/4_1_stitch.v
	@mkdir -p $(SELFTEST_DIR)
	$(PYTHON) $(FLOW_ROOT)/scripts/check_scan.py $< --make-broken $(SELFTEST_DIR)/broken_chain.v
	! $(PYTHON) $(FLOW_ROOT)/scripts/check_scan.py $(SELFTEST_DIR)/broken_chain.v
	@echo "check-scan-selftest: the check failed on the broken chain"

# Each check must fail on its bad case
check-selftest: $(RESULTS_DIR)/4_place.def $(TECH_FILES)
	@mkdir -p $(SELFTEST_DIR)/tech
	cp $(TECH_FILES) $(SELFTEST_DIR)/tech/
	cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(SELFTEST_DIR)/tech/asap7_tech_7m.lef
	! $(PYTHON) $(FLOW_ROOT)/tech/check_tech.py $(SELFTEST_DIR)/tech
	! TECH_DIR=$(SELFTEST_DIR)/tech $(PNR) $(FLOW_ROOT)/tech/check_load.tcl
	$(PYTHON) $(FLOW_ROOT)/tests/cases/make_cases.py --def $(RESULTS_DIR)/4_place.def --out $(SELFTEST_DIR)
	! $(PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --def $(SELFTEST_DIR)/flipped_bank.def \
	  --tech-dir $(TECH_DIR) --settings $(FLOW_ROOT)/flow/settings.tcl
	! $(PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --def $(SELFTEST_DIR)/swapped_east_pins.def \
	  --tech-dir $(TECH_DIR) --settings $(FLOW_ROOT)/flow/settings.tcl > $(SELFTEST_DIR)/swapped_east_pins.log
	grep 'FAIL east pin order' $(SELFTEST_DIR)/swapped_east_pins.log
	! $(PYTHON) $(FLOW_ROOT)/scripts/check_straps.py --def $(SELFTEST_DIR)/dense_straps.def \
	  --lef $(TECH_DIR)/asap7_tech_7m.lef
	! $(KLAYOUT_PYTHON) $(FLOW_ROOT)/scripts/check_gds_layers.py $(SELFTEST_DIR)/m8_shape.gds
	@echo "check-selftest: every check failed on its bad case"

# Fail on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply in the placed design
check-place: $(RESULTS_DIR)/4_place.odb
	@mkdir -p $(LOG_DIR)
	$(call PNR_LOGGED,$(LOG_DIR)/check_place.log,$(FLOW_ROOT)/flow/check_place.tcl)
	@! grep -E 'STA-03[0-9][0-9].*(not found|does nothing)' $(LOG_DIR)/4_place.log $(LOG_DIR)/check_place.log \
	  || { echo "check-place: a constraint matches nothing"; exit 1; }

# Commit the small overview picture with the figures it goes with
# doc/isu_slice_layout.png is generated. flow/draw_overview.py draws it from the
# final DEF, and the palette is cut to 96 colours without dithering to keep the
# file small. The dates are stripped, so that an unchanged picture stays the
# same file.
readme-picture: $(REPORTS_DIR)/6_overview_small.png
	convert $< +dither -colors 96 -strip $(FLOW_ROOT)/doc/isu_slice_layout.png

# Hand-off views: GDS, abstract LEF, netlist, the SDC of both modes, the pin
# list, and SPEF and Liberty for each corner. Each corner runs in a session of
# its own so that a view carries that corner's delays alone, and the SS session
# also writes the views that do not depend on the corner.
HANDOFF_DIR := $(RESULTS_DIR)/handoff
HANDOFF_CORNERS := SS TT FF
SHIFT_SDC_FILE ?= $(FLOW_ROOT)/constraints/isu_slice_shift.sdc
export SHIFT_SDC_FILE
$(HANDOFF_DIR)/isu_slice_%.lib: $(foreach file,$(FLOW_COMMON) $(SHIFT_SDC_FILE) $(RESULTS_DIR)/6_final.odb $(FLOW_ROOT)/flow/handoff.tcl,$(call stamp,$(file)))
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	HANDOFF_CORNER=$* $(call PNR_LOGGED,$(LOG_DIR)/handoff_$*.log,$(FLOW_ROOT)/flow/handoff.tcl)

# List the pins from the routed DEF, and find each in the LEF of the SS session
$(HANDOFF_DIR)/isu_slice_pins.csv: $(HANDOFF_DIR)/isu_slice_SS.lib \
    $(foreach file,$(RESULTS_DIR)/6_final.def $(FLOW_ROOT)/flow/write_pins.py,$(call stamp,$(file)))
	$(PYTHON) $(FLOW_ROOT)/flow/write_pins.py --def $(RESULTS_DIR)/6_final.def --lef $(HANDOFF_DIR)/isu_slice.lef --out $@

handoff: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/isu_slice_$(corner).lib) $(HANDOFF_DIR)/isu_slice_pins.csv $(FINAL_GDS)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/isu_slice.gds
	@ls -l $(HANDOFF_DIR)
