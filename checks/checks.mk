# OWN CHECKS
# Included by the Makefile after tools/tools.mk, which gives SIM_FOUR_STATE (the four-state
# simulator's command, with {files} and {top}) and pnr_script.
CHECKS_DIR      ?= build/checks
CHECK_THREADS   ?= 4
KIT_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MEMORY_MODELS   := tb/models/fakeram7_2048x39.sv tb/models/fakeram7_256x32.sv

.PHONY: scan-sim xcheck

# SCAN SHIFT
# The placed, stitched database as a netlist, unless SCAN_NETLIST names another one.
PLACED_NETLIST := $(CHECKS_DIR)/scan_shift/placed.v
SCAN_NETLIST   ?= $(PLACED_NETLIST)

$(PLACED_NETLIST): $(ORFS_RESULTS)/3_place.def
	mkdir -p $(@D)
	LAYOUT_DB=$(ORFS_RESULTS)/3_place.odb LAYOUT_NETLIST=$@ \
		$(call pnr_script,flow/write_netlist.tcl,$(@D)/placed.log,$(CHECK_THREADS))

scan-sim: $(SCAN_NETLIST)
	python3 checks/scan_shift/scan_shift.py --netlist $(SCAN_NETLIST) --cells $(KIT_CELL_MODELS) \
		--memory-models $(MEMORY_MODELS) --work $(CHECKS_DIR)/scan_shift/run --simulate '$(SIM_FOUR_STATE)'

# FOUR-STATE RESET
# XCHECK_SOURCE may name a copy of the RTL under build/, which is made first.
XCHECK_SOURCE ?=
xcheck: $(if $(XCHECK_SOURCE),$(XCHECK_SOURCE)/applied)
	python3 checks/reset_x/reset_x.py --kit-cells $(KIT_CELL_MODELS) --work $(CHECKS_DIR)/reset_x \
		$(if $(XCHECK_SOURCE),--source-root $(XCHECK_SOURCE)) --simulate '$(SIM_FOUR_STATE)'
