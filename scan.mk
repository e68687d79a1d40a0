# SCAN SHIFT AND FOUR-STATE RESET SIMULATIONS

SCANX_DIR := build/scanx
KIT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_CELL_MODELS := $(SCANX_DIR)/cells/sg13g2_stdcell.v

# Final netlist and its chain order by default. Any other stitched netlist can be given with its chain order.
SCAN_NETLIST ?= $(VIEWS_DIR)/$(DESIGN).v
SCAN_CHAINS ?= $(BUILD_DIR)/scan/chains.txt

# Options such as --rtl-replace rtl/FILE.sv=COPY run the RTL view on a modified copy of one file.
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_OPTIONS ?=

.PHONY: scan-sim xcheck

$(SIM_CELL_MODELS): tests/scan_shift/kit_models.py $(KIT_CELL_MODELS)
	$(PYTHON) tests/scan_shift/kit_models.py $@

scan-sim: $(SIM_CELL_MODELS)
	$(PYTHON) tests/scan_shift/run.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --cells $(SIM_CELL_MODELS) \
	  --out $(SCANX_DIR)/scan_shift

xcheck: $(SIM_CELL_MODELS)
	$(PYTHON) tests/xprop/run.py --netlist $(XCHECK_NETLIST) --cells $(SIM_CELL_MODELS) --out $(SCANX_DIR)/xprop \
	  $(XCHECK_OPTIONS)
