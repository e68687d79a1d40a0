DESIGN := susak_cls
BUILD_DIR := build/$(DESIGN)
NUM_THREADS ?= 8

PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)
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

.PHONY: flow synth floorplan pdn place early check-floorplan clean-flow

flow: synth floorplan pdn place early check-floorplan

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)

$(SYNTH_NETLIST): $(RTL_FILES) design.json flow/synth.tcl flow/abc.script $(FLOW_CONFIG)
	mkdir -p $(@D)
	$(SYNTH_ENV) $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl

$(FLOORPLAN_DB): $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_CONFIG)
	mkdir -p $(@D)
	$(OPENROAD_RUN) -log $(@D)/floorplan.log flow/floorplan.tcl

$(PDN_DB): $(FLOORPLAN_DB) flow/pdn.tcl $(FLOW_CONFIG)
	mkdir -p $(@D)
	$(OPENROAD_RUN) -log $(@D)/pdn.log flow/pdn.tcl

$(PLACE_DB): $(PDN_DB) flow/place.tcl $(FLOW_CONFIG) $(CONSTRAINTS)
	mkdir -p $(@D)
	$(PLACE_ENV) $(OPENROAD_RUN) -log $(@D)/place.log flow/place.tcl

early: $(PLACE_DB)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(PLACE_DB) --out $(BUILD_DIR)/early -j $(NUM_THREADS)

check-floorplan: $(PLACE_DB) $(FLOORPLAN_DB)
	$(OPENROAD_RUN) -log $(BUILD_DIR)/place/check_floorplan.log flow/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/pdn $(BUILD_DIR)/place $(BUILD_DIR)/early
