# Smoke bench of the core units and the top, in the four-state simulator.
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/core
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

include $(ROOT)/tools/tools.mk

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

# Both benches end with status 0 after a miss too, so a run passes only on its last line.
smoke:
	mkdir -p $(BUILD)
	printf '%s\n' $(CURDIR)/conv3d_smoke_tb.sv $(SOURCES) > $(BUILD)/smoke.f

run: smoke
	cd $(ROOT) && python3 tb/unit/core/bank_images.py tests/cases/$(CASE) $(BUILD)/banks_$(CASE)
	cd $(ROOT) && $(call simulate,$(BUILD)/smoke.f,conv3d_smoke_tb,$(SEED)) +case=tests/cases/$(CASE) \
	  +gaps=$(GAPS) +seed=$(SEED) +grids=$(GRIDS) +coef_apb=$(COEF_APB) +banks=$(BUILD)/banks_$(CASE) \
	  > $(BUILD)/smoke.log 2>&1; status=$$?; cat $(BUILD)/smoke.log; \
	  [ $$status -eq 0 ] && tail -n 1 $(BUILD)/smoke.log | grep -q '^PASS '

# The top-level bench against the current tree (integration check of the core).
.PHONY: top top_run
TEST ?= workload
top:
	mkdir -p $(BUILD)
	printf '%s\n' $(ROOT)/tb/conv3d_tb.sv $(SOURCES) > $(BUILD)/top.f

top_run: top
	cd $(ROOT) && $(call simulate,$(BUILD)/top.f,conv3d_tb,$(SEED)) +test=$(TEST) +seed=$(SEED) \
	  > $(BUILD)/top.log 2>&1; status=$$?; cat $(BUILD)/top.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(BUILD)/top.log)" = "BENCH PASS" ]
