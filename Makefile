DESIGN := susak_cls
BUILD_DIR := build/$(DESIGN)
NUM_THREADS ?= 8

PYTHON ?= python3
PYTHON_EXE ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The views SDC serves only the timing models, so the flow's stages don't depend on it.
VIEWS_SDC := constraints/views.sdc
CONSTRAINTS := $(filter-out $(VIEWS_SDC),$(wildcard constraints/*.sdc))
FLOW_CONFIG := flow/config.tcl

export BUILD_DIR NUM_THREADS RTL_FILES

# abc hangs where TMPDIR is a long path, and save_image needs a display platform.
SYNTH_ENV := TMPDIR=/tmp
PLACE_ENV := QT_QPA_PLATFORM=offscreen
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit

SYNTH_NETLIST := $(BUILD_DIR)/synth/$(DESIGN).v
FLOORPLAN_DB := $(BUILD_DIR)/floorplan/floorplan.odb
PDN_DB := $(BUILD_DIR)/pdn/pdn.odb
PLACE_DB := $(BUILD_DIR)/place/place.odb
SCAN_DB := $(BUILD_DIR)/scan/scan.odb
CTS_DB := $(BUILD_DIR)/cts/cts.odb
ROUTE_DB := $(BUILD_DIR)/route/route.odb
ECO_DB := $(BUILD_DIR)/eco/eco.odb
FINAL_DB := $(BUILD_DIR)/final/final.odb
FINAL_GDS := $(BUILD_DIR)/final/$(DESIGN).gds
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := slow typical fast
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEW_MODES := func shift
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_LEF := $(VIEWS_DIR)/$(DESIGN).lef
REPORT_SCRIPTS := flow/timing_report.tcl flow/clock_report.tcl flow/mode_report.tcl flow/sram_pins.tcl

.PHONY: flow synth floorplan pdn place early check-floorplan scan cts route eco finish views views-check congestion \
  signoff clean-flow power-estimate sram-paths antenna-strict

flow: synth floorplan pdn place early check-floorplan

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
scan: $(SCAN_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
finish: $(FINAL_GDS)
views: $(FINAL_GDS) $(VIEW_LIBS) $(VIEW_SDCS) $(VIEW_LEF)

$(SYNTH_NETLIST): $(RTL_FILES) design.json flow/synth.tcl flow/abc.script $(FLOW_CONFIG)
	mkdir -p $(@D)
	$(SYNTH_ENV) $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl

$(FLOORPLAN_DB): $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_CONFIG)
	mkdir -p $(@D)
	$(OPENROAD_RUN) -log $(@D)/floorplan.log flow/floorplan.tcl

$(PDN_DB): $(FLOORPLAN_DB) flow/pdn.tcl $(FLOW_CONFIG)
	mkdir -p $(@D)
	$(OPENROAD_RUN) -log $(@D)/pdn.log flow/pdn.tcl

$(PLACE_DB): $(PDN_DB) flow/place.tcl flow/macro_diodes.tcl $(FLOW_CONFIG) $(CONSTRAINTS)
	mkdir -p $(@D)
	$(PLACE_ENV) $(OPENROAD_RUN) -log $(@D)/place.log flow/place.tcl

$(SCAN_DB): $(PLACE_DB) flow/scan.tcl $(FLOW_CONFIG) $(CONSTRAINTS)
	mkdir -p $(@D)
	$(OPENROAD_RUN) -log $(@D)/scan.log flow/scan.tcl

# The tree and the functional repair, then the shift mode's hold repair in a session of its own.
CTS_FUNC_DB := $(BUILD_DIR)/cts/func.odb
$(CTS_FUNC_DB): $(SCAN_DB) flow/cts.tcl $(REPORT_SCRIPTS) $(FLOW_CONFIG) $(CONSTRAINTS)
	mkdir -p $(@D)
	$(OPENROAD_RUN) -log $(@D)/cts.log flow/cts.tcl

$(CTS_DB): $(CTS_FUNC_DB) flow/shift_hold.tcl $(REPORT_SCRIPTS) $(FLOW_CONFIG) $(CONSTRAINTS)
	$(OPENROAD_RUN) -log $(@D)/shift.log flow/shift_hold.tcl

# Each stage from the tree on is timed in both modes.
$(ROUTE_DB): $(CTS_DB) flow/route.tcl flow/macro_diodes.tcl $(REPORT_SCRIPTS) $(FLOW_CONFIG) $(CONSTRAINTS)
	mkdir -p $(@D)
	$(OPENROAD_RUN) -log $(@D)/route.log flow/route.tcl
	REPORT_STAGE=route REPORT_DB=route.odb REPORT_MODE=shift $(OPENROAD_RUN) -log $(@D)/shift.log flow/mode_report.tcl

# Timing repair on extracted parasitics, with an incremental route: three functional passes, then the shift
# mode's.
ECO_PASS1_DB := $(BUILD_DIR)/eco/pass1/eco.odb
$(ECO_PASS1_DB): $(ROUTE_DB) flow/eco.tcl $(REPORT_SCRIPTS) $(FLOW_CONFIG) $(CONSTRAINTS)
	mkdir -p $(@D)
	ECO_PASS=1 $(OPENROAD_RUN) -log $(@D)/eco.log flow/eco.tcl

ECO_PASS2_DB := $(BUILD_DIR)/eco/pass2/eco.odb
$(ECO_PASS2_DB): $(ECO_PASS1_DB) flow/eco.tcl $(REPORT_SCRIPTS) $(FLOW_CONFIG) $(CONSTRAINTS)
	mkdir -p $(@D)
	ECO_PASS=2 $(OPENROAD_RUN) -log $(@D)/eco.log flow/eco.tcl

ECO_PASS3_DB := $(BUILD_DIR)/eco/pass3/eco.odb
$(ECO_PASS3_DB): $(ECO_PASS2_DB) flow/eco.tcl $(REPORT_SCRIPTS) $(FLOW_CONFIG) $(CONSTRAINTS)
	mkdir -p $(@D)
	ECO_PASS=3 $(OPENROAD_RUN) -log $(@D)/eco.log flow/eco.tcl

ECO_PASS4_DB := $(BUILD_DIR)/eco/pass4/eco.odb
$(ECO_PASS4_DB): $(ECO_PASS3_DB) flow/eco.tcl $(REPORT_SCRIPTS) $(FLOW_CONFIG) $(CONSTRAINTS)
	mkdir -p $(@D)
	ECO_PASS=4 $(OPENROAD_RUN) -log $(@D)/eco.log flow/eco.tcl

# The last misses, cell by cell, then both modes timed on the result.
$(ECO_DB): $(ECO_PASS4_DB) flow/eco_fix.tcl flow/macro_diodes.tcl $(REPORT_SCRIPTS) $(FLOW_CONFIG) $(CONSTRAINTS)
	$(OPENROAD_RUN) -log $(@D)/fix.log flow/eco_fix.tcl
	REPORT_STAGE=eco REPORT_DB=eco.odb REPORT_MODE=func $(OPENROAD_RUN) -log $(@D)/func.log flow/mode_report.tcl
	REPORT_STAGE=eco REPORT_DB=eco.odb REPORT_MODE=shift $(OPENROAD_RUN) -log $(@D)/shift.log flow/mode_report.tcl

$(FINAL_DB): $(ECO_DB) flow/finish.tcl $(FLOW_CONFIG)
	mkdir -p $(@D)
	$(PLACE_ENV) $(OPENROAD_RUN) -log $(@D)/finish.log flow/finish.tcl

$(FINAL_GDS): $(FINAL_DB) flow/stream.py
	$(PYTHON_EXE) flow/stream.py $(DESIGN) $(BUILD_DIR)/final/$(DESIGN).def $@

# Routed-track utilization map of the final layout, for the run records.
CONGESTION_MAP := $(BUILD_DIR)/final/congestion.png
SRAM_LEF_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
congestion: $(CONGESTION_MAP)
$(CONGESTION_MAP): $(FINAL_DB) flow/congestion_map.py
	$(PYTHON) flow/congestion_map.py $(BUILD_DIR)/final/$(DESIGN).def $@ \
	  $(foreach macro,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,--macro-size \
	  $(macro)=$(shell awk '/SIZE/ {print $$2 "," $$4; exit}' $(SRAM_LEF_DIR)/$(macro).lef)) | tee $(@D)/congestion.txt

# Strict antenna check of the final GDS, with the metal and gates inside the SRAMs, which check_antennas does not
# see: the kit's antenna deck with a diode counted only from the layer that joins it (flow/antenna_strict.py).
# Half an hour or more at 8 threads. It fails on any gate over the kit's ratio.
ANTENNA_DIR := $(BUILD_DIR)/antenna
antenna-strict: $(FINAL_GDS) flow/antenna_strict.py
	$(PYTHON) flow/antenna_strict.py $(FINAL_GDS) $(DESIGN) $(ANTENNA_DIR) $(NUM_THREADS)

# The typical session also writes the LEF, netlist and pin order.
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(FINAL_DB) flow/views.tcl $(FLOW_CONFIG) $(CONSTRAINTS) $(VIEWS_SDC)
	mkdir -p $(@D)
	VIEW_CORNER=$* $(OPENROAD_RUN) -log $(@D)/$*.log flow/views.tcl

# The pin antenna figures come from the kit's cell LEFs as the final database holds them.
$(VIEW_LEF): $(VIEWS_DIR)/$(DESIGN)_typical.lib flow/lef_antenna.py
	$(OPENROAD) -python -no_init -no_splash -exit flow/lef_antenna.py $(FINAL_DB) \
	  $(VIEWS_DIR)/$(DESIGN)_abstract.lef $@

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(FINAL_DB) flow/views.tcl $(FLOW_CONFIG) $(CONSTRAINTS)
	mkdir -p $(@D)
	VIEW_CORNER=slow VIEW_MODE=$* $(OPENROAD_RUN) -log $(@D)/$*_sdc.log flow/views.tcl

# Port budgets of a test top on the Liberty (sta) and on the LEF and Liberty (openroad), against the block's own
# on the final database and SPEF, and the abstract's pin antenna figures against the kit's LEFs. CHECKED_VIEWS_DIR can point at
# another set of views.
STA ?= sta
CHECKED_VIEWS_DIR ?= $(VIEWS_DIR)
VIEWS_CHECK_DIR ?= $(BUILD_DIR)/views_check
VIEWS_CHECK_CORNERS := slow fast
VIEWS_CHECK_ENV = BUILD_DIR=$(BUILD_DIR) VIEWS_DIR=$(CHECKED_VIEWS_DIR) CHECK_DIR=$(VIEWS_CHECK_DIR) VIEW_CORNER=$$corner
views-check: views
	rm -rf $(VIEWS_CHECK_DIR)
	mkdir -p $(VIEWS_CHECK_DIR)
	for corner in $(VIEWS_CHECK_CORNERS); do \
	  $(VIEWS_CHECK_ENV) $(OPENROAD_RUN) -log $(VIEWS_CHECK_DIR)/block_$$corner.log tests/views/block.tcl && \
	  $(VIEWS_CHECK_ENV) $(STA) -no_init -exit tests/views/top_sta.tcl > $(VIEWS_CHECK_DIR)/sta_$$corner.log 2>&1 && \
	  $(VIEWS_CHECK_ENV) $(OPENROAD_RUN) -log $(VIEWS_CHECK_DIR)/openroad_$$corner.log tests/views/top_openroad.tcl \
	  || exit 1; \
	done
	BUILD_DIR=$(BUILD_DIR) VIEWS_DIR=$(CHECKED_VIEWS_DIR) CHECK_DIR=$(VIEWS_CHECK_DIR) \
	  $(OPENROAD_RUN) -log $(VIEWS_CHECK_DIR)/antenna.log tests/views/antenna.tcl; antenna=$$?; \
	  tclsh tests/views/compare.tcl $(VIEWS_CHECK_DIR) $(CHECKED_VIEWS_DIR) > $(VIEWS_CHECK_DIR)/compare.rpt; status=$$?; \
	  cat $(VIEWS_CHECK_DIR)/compare.rpt; [ $$antenna -eq 0 ] && exit $$status; exit 1

# The project's own scan shift and reset simulations, the views check and the strict antenna check run ahead of the
# sign-off command.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, which later runs are held to.
# The sign-off command runs even when one of the project's own checks fails, and the target then fails.
signoff: $(FINAL_GDS) views congestion
	$(MAKE) -k scan-sim xcheck views-check antenna-strict; own=$$?; \
	  $(SIGNOFF) run signoff/$(DESIGN).toml --out build/signoff/full -j $(NUM_THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	  if [ $$own -ne 0 ]; then echo "signoff: a project check failed (scan-sim, xcheck, views-check or antenna-strict)"; exit 1; fi; \
	  exit $$status

# Power on the bench's activity before sign-off can measure it: POWER_STAGE=cts reads the tree stage's database
# with placement estimates, POWER_STAGE=final the final database with its typical SPEF. The activity is that of a
# sign-off run's bench workload.
POWER_STAGE ?= cts
POWER_ACTIVITY ?= build/signoff/full/activity/activity.tcl
POWER_PARASITICS_cts := placement
POWER_PARASITICS_final := $(VIEWS_DIR)/$(DESIGN)_typical.spef
power-estimate:
	POWER_DB=$(BUILD_DIR)/$(POWER_STAGE)/$(POWER_STAGE).odb POWER_PARASITICS=$(POWER_PARASITICS_$(POWER_STAGE)) \
	  POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_OUT=$(BUILD_DIR)/power/$(POWER_STAGE) \
	  $(OPENROAD_RUN) -log $(BUILD_DIR)/power/$(POWER_STAGE).log flow/power_estimate.tcl

# Worst setup slack of each SRAM's read paths and of the paths into it, on the final database (Clock tree bound).
sram-paths:
	BUILD_DIR=$(BUILD_DIR) $(OPENROAD_RUN) -log $(BUILD_DIR)/sram_paths.log flow/sram_paths.tcl

early: $(PLACE_DB)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(PLACE_DB) --out $(BUILD_DIR)/early -j $(NUM_THREADS)

check-floorplan: $(PLACE_DB) $(FLOORPLAN_DB)
	$(OPENROAD_RUN) -log $(BUILD_DIR)/place/check_floorplan.log flow/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/pdn $(BUILD_DIR)/place $(BUILD_DIR)/early \
	  $(BUILD_DIR)/scan $(BUILD_DIR)/cts $(BUILD_DIR)/route $(BUILD_DIR)/eco $(BUILD_DIR)/final \
	  $(VIEWS_DIR) $(VIEWS_CHECK_DIR)

include ci.mk
include scan.mk
