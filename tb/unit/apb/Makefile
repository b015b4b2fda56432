# Unit benches of the APB registers, output stream and wrappers, in the four-state simulator.
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/apb
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

include $(ROOT)/tools/tools.mk

WRAPPERS := $(ROOT)/rtl/reset_sync.sv $(ROOT)/rtl/sync_bit.sv $(ROOT)/rtl/clock_gate.sv \
            $(ROOT)/rtl/sram_2048x39.sv $(ROOT)/rtl/sram_256x32.sv \
            $(ROOT)/tb/models/fakeram7_2048x39.sv $(ROOT)/tb/models/fakeram7_256x32.sv $(KIT_CELLS)

.PHONY: all wrappers

all: wrappers

wrappers:
	mkdir -p $(BUILD)
	printf '%s\n' wrappers_tb.sv $(WRAPPERS) > $(BUILD)/wrappers.f
	$(call simulate,$(BUILD)/wrappers.f,wrappers_tb,1)

APB_REGS := $(ROOT)/rtl/apb_regs.sv $(ROOT)/rtl/coef_crossing.sv $(ROOT)/rtl/pulse_crossing.sv \
            $(ROOT)/rtl/status_crossing.sv $(ROOT)/rtl/sync_bit.sv $(ROOT)/rtl/reset_sync.sv

all: apb_regs

.PHONY: apb_regs
apb_regs:
	mkdir -p $(BUILD)
	printf '%s\n' apb_regs_tb.sv $(APB_REGS) > $(BUILD)/apb_regs.f
	$(call simulate,$(BUILD)/apb_regs.f,apb_regs_tb,1)

OUT_STREAM := $(ROOT)/rtl/out_stream.sv $(ROOT)/rtl/out_lane.sv $(ROOT)/rtl/out_exponent.sv \
              $(ROOT)/rtl/out_normalise.sv

all: out_stream

.PHONY: out_stream
out_stream:
	python3 out_stream_cases.py --out $(BUILD)/out_stream_cases --seed 1
	printf '%s\n' out_stream_tb.sv $(OUT_STREAM) > $(BUILD)/out_stream.f
	$(call simulate,$(BUILD)/out_stream.f,out_stream_tb,1) +cases=$(BUILD)/out_stream_cases

all: slot_map

.PHONY: slot_map
slot_map:
	python3 slot_map.py $(ROOT)/rtl/out_stream.sv
