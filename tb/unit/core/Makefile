# Smoke bench of the core units and the top, built with Verilator.
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/core
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
VERILATOR_FLAGS := --binary --timing -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-fatal \
                   --x-assign unique --x-initial unique --assert -j 4 --build-jobs 4
CASE ?= workload
GAPS ?= 0
SEED ?= 1
GRIDS ?= 1
COEF_APB ?= 0

PACKAGES := $(ROOT)/rtl/lane_pkg.sv $(ROOT)/rtl/conv3d_pkg.sv
CORE := $(ROOT)/rtl/conv3d.sv $(ROOT)/rtl/pass_ctrl.sv $(ROOT)/rtl/addr_gen.sv $(ROOT)/rtl/xbar.sv \
        $(ROOT)/rtl/exp_unit.sv $(ROOT)/rtl/in_packer.sv $(ROOT)/rtl/in_buffer.sv $(ROOT)/rtl/coef_port.sv
LANE := $(ROOT)/rtl/fft_lane.sv $(ROOT)/rtl/align_shift.sv $(ROOT)/rtl/fft_sdf_core.sv \
        $(ROOT)/rtl/fft_butterfly.sv $(ROOT)/rtl/fft_cmul.sv $(ROOT)/rtl/fft_rot8.sv \
        $(ROOT)/rtl/fft_reorder.sv $(ROOT)/rtl/fft_normalise.sv $(ROOT)/rtl/infl_mul.sv $(ROOT)/rtl/rfft_pack.sv
APB := $(ROOT)/rtl/apb_regs.sv $(ROOT)/rtl/coef_crossing.sv $(ROOT)/rtl/pulse_crossing.sv \
       $(ROOT)/rtl/status_crossing.sv
OUT := $(ROOT)/rtl/out_stream.sv $(ROOT)/rtl/out_lane.sv $(ROOT)/rtl/out_normalise.sv $(ROOT)/rtl/out_exponent.sv
WRAPPERS := $(ROOT)/rtl/reset_sync.sv $(ROOT)/rtl/sync_bit.sv $(ROOT)/rtl/clock_gate.sv \
            $(ROOT)/rtl/sram_2048x39.sv $(ROOT)/rtl/sram_256x32.sv \
            $(ROOT)/tb/models/fakeram7_2048x39.sv $(ROOT)/tb/models/fakeram7_256x32.sv $(KIT_CELLS)
SOURCES := $(PACKAGES) $(CORE) $(LANE) $(APB) $(OUT) $(WRAPPERS)

.PHONY: smoke run

smoke:
	verilator $(VERILATOR_FLAGS) --top-module conv3d_smoke_tb --Mdir $(BUILD)/smoke \
	  conv3d_smoke_tb.sv $(SOURCES)

run: smoke
	cd $(ROOT) && python3 tb/unit/core/bank_images.py tests/cases/$(CASE) $(BUILD)/banks_$(CASE)
	cd $(ROOT) && $(BUILD)/smoke/Vconv3d_smoke_tb +case=tests/cases/$(CASE) +gaps=$(GAPS) \
	  +seed=$(SEED) +grids=$(GRIDS) +coef_apb=$(COEF_APB) +banks=$(BUILD)/banks_$(CASE) \
	  +verilator+rand+reset+2

# The same bench in the four-state simulator, with the command line that the tool include gives.
include $(ROOT)/tools/tools.mk
FOUR_STATE_FILES := $(BUILD)/four_state/files.f

.PHONY: four-state
four-state:
	mkdir -p $(BUILD)/four_state
	printf '%s\n' $(CURDIR)/conv3d_smoke_tb.sv $(SOURCES) > $(FOUR_STATE_FILES)
	cd $(ROOT) && $(subst {top},conv3d_smoke_tb,$(subst {files},$(FOUR_STATE_FILES),$(SIM_FOUR_STATE))) \
	  +case=tests/cases/$(CASE) +gaps=$(GAPS) +seed=$(SEED) +grids=$(GRIDS) +coef_apb=$(COEF_APB)

# The top-level bench against the current tree (integration check of the core).
.PHONY: top top_run
TEST ?= workload
top:
	verilator $(VERILATOR_FLAGS) --top-module conv3d_tb --Mdir $(BUILD)/top $(ROOT)/tb/conv3d_tb.sv $(SOURCES)

top_run: top
	cd $(ROOT) && $(BUILD)/top/Vconv3d_tb +test=$(TEST) +seed=$(SEED) +verilator+rand+reset+2
