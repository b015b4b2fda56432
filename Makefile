PROJECT_DIR := $(abspath .)
THREADS     ?= 8
ECO11_DIR   := build/eco-1.1
ECO11_FINAL := $(ECO11_DIR)/final
REV1_SRC    := build/rev1/src
REV2_SRC    := build/rev2/src
REV2_BEFORE := build/rev2/before-mend
TOP         := conv3d
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
BASE_RTL    := $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

# Recipes call make through this script, never through the MAKE variable, so that a dry run (make -n) of a target
# that runs a flow or a sign-off prints its lines and executes none of them.
RUN_MAKE    := flow/make.sh

# BUILD SELECTION
# Without GRADE, the block at 850 MHz is built from the mended revision 1 copy (REV1_SRC), and the
# 1.1 ECO on its database from the mended revision 2 copy (REV2_SRC).
# GRADE=1g builds the 1 GHz grade of release 1.2 in its own folder: the mended revision 2 copy,
# its own constraints and its own layout settings. The targets NAME-1.2 below call these.
GRADE ?=
ifeq ($(GRADE),1g)
OUT              := build/conv3d_1g
SRC_DIR          := $(REV2_SRC)
RTL_SOURCES      := $(addprefix $(REV2_SRC)/,$(BASE_RTL))
FUNC_SDC         := constraints/conv3d_1g_func.sdc
FLOW_CONFIG      := flow/config_1g.mk
ROUTE_CONFIG     := flow/route_1g.mk
FLOORPLAN_SCRIPTS := flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/regions.tcl flow/tapcell.tcl \
	flow/pdn_1g.tcl flow/pdn_check.tcl
PLACE_SCRIPTS    := flow/scan_stitch.tcl flow/scan_stitch_1g.tcl
CTS_SCRIPTS      := flow/cts.tcl flow/post_cts.tcl
ROUTE_SCRIPTS    := flow/global_route.tcl flow/fill.tcl
SIGNOFF_CONFIG   := signoff/conv3d_1g.toml
LIMITS           := signoff/conv3d_1g.limits.toml
BUMPS_CONFIG     := signoff/conv3d_1g_bumps.toml
IR_ALIGNMENTS     = $(BUMP_ALIGNMENTS) $(BUMP_ALIGNMENTS_ADDED)
CHECKS_DIR       := $(OUT)/checks
XCHECK_SOURCE    := $(REV2_SRC)
RELEASE          := 1.2
ECO_VT_MARGIN    := 30
# The grade's signed-off layout is the post-route ECO's, with the Vt stage in it.
HANDOFF_DB       := $(OUT)/eco/conv3d.odb
HANDOFF_DEF      := $(OUT)/eco/conv3d.def
HANDOFF_GDS      := $(OUT)/eco/conv3d.gds
CLOCK_DB         := $(OUT)/eco/conv3d.odb
SCAN_NETLIST     := $(OUT)/checks/scan_shift/final.v
VT_MIX_DEF       := $(OUT)/eco/conv3d.def
# The grade's macro stacks end on M7 straps over the macros.
CHECK_FLOORPLAN_ARGS := --macro-strap-layers M7
PICTURE_DEF      := $(OUT)/eco/conv3d.def
# The mended grade's views read the block's port slack within 5 ps in every group but apb_ setup,
# where the block takes reconvergence credit that a plain output delay cannot carry, as in 1.0.
VIEW_DIFFERENCES := flow/view_differences_1g.tsv
VT_MIX_ARGS       = --liberty $(LIB_TT) --against build/conv3d/final/conv3d.def
SIGNOFF_OUT      := build/signoff/conv3d_1g
CLEAN_EXTRA      :=
endif
# GRADE=compact builds the compact derivative of release 1.3 in its own folder: the mended revision 2
# copy at 850 MHz in the cost-down slot, with its own constraints, layout settings and spare cells.
ifeq ($(GRADE),compact)
OUT              := build/conv3d_compact
SRC_DIR          := $(REV2_SRC)
RTL_SOURCES      := $(addprefix $(REV2_SRC)/,$(BASE_RTL))
FUNC_SDC         := constraints/conv3d_compact_func.sdc
FLOW_CONFIG      := flow/config_compact.mk
ROUTE_CONFIG     := flow/route_compact.mk
FLOORPLAN_SCRIPTS := flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/regions.tcl flow/tapcell.tcl \
	flow/pdn_compact.tcl flow/pdn_check.tcl
PLACE_SCRIPTS    := flow/place_compact.tcl flow/scan_stitch.tcl flow/scan_stitch_1g.tcl flow/spares.tcl
CTS_SCRIPTS      := flow/cts.tcl flow/post_cts.tcl
ROUTE_SCRIPTS    := flow/global_route.tcl flow/fill.tcl
SIGNOFF_CONFIG   := signoff/conv3d_compact.toml
LIMITS           := signoff/conv3d_compact.limits.toml
BUMPS_CONFIG     := signoff/conv3d_compact_bumps.toml
BUMPS_DIR        := signoff/bumps/compact
IR_ALIGNMENTS     = $(BUMP_ALIGNMENTS) $(BUMP_ALIGNMENTS_ADDED)
CHECKS_DIR       := $(OUT)/checks
XCHECK_SOURCE    := $(REV2_SRC)
RELEASE          := 1.3
ECO_VT_MARGIN    := 30
HANDOFF_DB       := $(OUT)/eco/conv3d.odb
HANDOFF_DEF      := $(OUT)/eco/conv3d.def
HANDOFF_GDS      := $(OUT)/eco/conv3d.gds
CLOCK_DB         := $(OUT)/eco/conv3d.odb
SCAN_NETLIST     := $(OUT)/checks/scan_shift/final.v
VT_MIX_DEF       := $(OUT)/eco/conv3d.def
# 1.0's pins are placed at its floorplan and stay: its placed and routed DEFs give every pin the same
# edge, layer and position, so the placed one, which CI builds too, is the reference for edges and order.
CHECK_FLOORPLAN_ARGS := --utilisation 70 --pair-channel 5 7 --pins-like build/conv3d/orfs/results/asap7/conv3d/base/3_place.def
PICTURE_DEF      := $(OUT)/eco/conv3d.def
PICTURE_MARK     := spare_g
VT_MIX_ARGS       = --liberty $(LIB_TT) --against build/conv3d/final/conv3d.def
# The mended derivative's views read every port group within 5 ps of the routed block at SS and FF but
# apb_ setup, where the block takes reconvergence credit that a plain output delay cannot carry, as in 1.0.
VIEW_DIFFERENCES := flow/view_differences_compact.tsv
SIGNOFF_OUT      := build/signoff/conv3d_compact
CLEAN_EXTRA      :=
endif
OUT         ?= build/conv3d
SRC_DIR     ?= $(REV1_SRC)
XCHECK_SOURCE ?= $(REV1_SRC)
FUNC_SDC    ?= constraints/conv3d_func.sdc
FLOW_CONFIG ?= flow/config.mk
ROUTE_CONFIG ?= flow/route.mk
FLOORPLAN_SCRIPTS ?= flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/regions.tcl flow/tapcell.tcl flow/pdn.tcl \
	flow/pdn_check.tcl
PLACE_SCRIPTS ?= flow/scan_stitch.tcl
CTS_SCRIPTS ?= flow/cts.tcl flow/post_cts.tcl
ROUTE_SCRIPTS ?= flow/global_route.tcl flow/fill.tcl
SIGNOFF_CONFIG ?= signoff/conv3d.toml
LIMITS      ?= signoff/conv3d.limits.toml
BUMPS_CONFIG ?= signoff/conv3d_bumps.toml
CLEAN_EXTRA ?= $(ECO11_DIR)
ECO_VT_MARGIN ?=

include tools/tools.mk

.PHONY: rev1-src rev2-src mend-bench-base compact-function handoff-1.1 check-views-1.1 eco-1.1-macro-hold eco-1.1-function eco-1.1-frozen eco-1.1-picture eco-1.1 eco-1.1-synth eco-1.1-bench-base $(ECO11_STEPS)
.PHONY: all lib cases sim sim-all sim-verilator unit synth unit-area floorplan place cts global-route path-groups route final gds ir-sources \
	handoff check-views eco check-floorplan vt-mix equiv clock-report macro-hold early ci signoff clean grade-function FORCE
all: place

# CONTENT STAMPS
# A stage's stamp changes only when the content of its inputs does, so a stage reruns only then.
# A dry run (make -n) writes nothing either: no stamp, folder or library copy.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
STAMPS := $(OUT)/stamps
# The copies of the RTL keep their stamps in build/stamps, which every level's make reads alike.
# The lanes of make ci and make signoff check those stamps at the same moment, so each make writes
# its words to a file of its own, named by its process number, and sums the content alone.
SRC_STAMPS := build/stamps
MAKE_ID    := $(shell echo $$PPID)
ifeq ($(DRY_RUN),)
$(shell mkdir -p $(STAMPS) $(SRC_STAMPS))
endif
refresh_at = @$(if $(DRY_RUN),,$(file >$(4)/$(1).words.$(MAKE_ID),$(3))){ sha256sum $(2); sha256sum < $(4)/$(1).words.$(MAKE_ID); } \
	> $(4)/$(1).$$$$; rm -f $(4)/$(1).words.$(MAKE_ID); \
	if cmp -s $(4)/$(1).$$$$ $(4)/$(1).sum; then rm $(4)/$(1).$$$$; \
	else mv $(4)/$(1).$$$$ $(4)/$(1).sum; echo "$(1): inputs changed"; fi
refresh = $(call refresh_at,$(1),$(2),$(3),$(STAMPS))

# LIBRARY SET
LIB_DIR := $(PROJECT_DIR)/build/lib
-include build/lib/libs.mk

ifeq ($(DRY_RUN),)
build/stamps/lib.sum: FORCE
	@mkdir -p build/stamps; { sha256sum flow/lib_subset.py; echo '$(KIT_PLATFORM)'; } > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

build/lib/libs.mk: build/stamps/lib.sum
	python3 flow/lib_subset.py --platform $(KIT_PLATFORM) --out build/lib
endif

lib: build/lib/libs.mk

# TEST CASES AND SIMULATION
# The cases come from the reference model. The top-level bench runs in the four-state simulator
# with the kit's model of the clock gate cell. sim-verilator builds it in Verilator, as sign-off does.
cases:
	python3 model/make_cases.py

TEST        ?= workload
SIM_DIR     := $(OUT)/sim
SIM_FILES   := $(SIM_DIR)/files.f
BASE_BENCH  := tb/models/fakeram7_2048x39.sv tb/models/fakeram7_256x32.sv tb/conv3d_tb.sv
BENCH       := $(addprefix $(SRC_DIR)/,$(BASE_BENCH))
SRC_APPLIED := $(SRC_DIR)/applied
KIT_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_TESTS  = $(patsubst +test=%,%,$(filter +test=%,$(shell python3 -c \
	'import json; print(*json.load(open("design.json"))["bench"]["plusargs"])')))

# A failing bench still ends with status 0, so a run passes only when its last line is BENCH PASS.
bench_run = $(call simulate,$(SIM_FILES),conv3d_tb,1) +test=$(1) > $(SIM_DIR)/$(1).log 2>&1 \
	&& [ "$$(tail -n 1 $(SIM_DIR)/$(1).log)" = "BENCH PASS" ]

$(SIM_FILES): $(SRC_APPLIED) FORCE
	mkdir -p $(@D)
	printf '%s\n' $(RTL_SOURCES) $(BENCH) $(KIT_MODELS) > $@

sim: $(SIM_FILES)
	$(call bench_run,$(TEST)); status=$$?; cat $(SIM_DIR)/$(TEST).log; exit $$status

sim-all: $(SIM_FILES)
	@passed=0; failed=0; for test in $(BENCH_TESTS); do \
		start=$$(date +%s%N); \
		if $(call bench_run,$$test); then result=pass; passed=$$((passed + 1)); \
		else result=FAIL; failed=$$((failed + 1)); fi; \
		echo "$$test: $$result in $$((($$(date +%s%N) - start) / 1000000)) ms, log $(SIM_DIR)/$$test.log"; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

sim-verilator: $(SRC_APPLIED)
	mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing --top-module conv3d_tb --Mdir $(SIM_DIR)/verilator -j $(THREADS) \
		--build-jobs $(THREADS) --x-assign unique --x-initial unique --assert -Wno-fatal -Wno-SPECIFYIGN \
		-Wno-TIMESCALEMOD $(RTL_SOURCES) $(BENCH) $(KIT_MODELS) > $(SIM_DIR)/verilator.log 2>&1 \
		|| { tail -20 $(SIM_DIR)/verilator.log; exit 1; }
	$(SIM_DIR)/verilator/Vconv3d_tb +test=$(TEST) +verilator+rand+reset+2

# UNIT BENCHES
# The lane script takes the simulator's command with {files}, {top} and {seed} still open.
unit:
	$(RUN_MAKE) -C tb/unit/apb
	$(RUN_MAKE) -C tb/unit/core run
	SIMULATE='$(call simulate,{files},{top},{seed})' tb/unit/lane/run.sh

# SYNTHESIS
RTL_SOURCES ?= $(addprefix $(REV1_SRC)/,$(BASE_RTL))
SYNTH_DIR   := $(OUT)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(STAMPS)/synth.sum: build/lib/libs.mk $(SRC_APPLIED) FORCE
	$(call refresh,synth,$(RTL_SOURCES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk build/lib/manifest.tsv,$(RTL_SOURCES))

$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	$(call synthesize,$(TOP),$(RTL_SOURCES),$(LIB_SS) $(LIB_MACROS),$(FUNC_SDC),$(SYNTH_DIR),$(THREADS))
	python3 flow/vt_mix.py $@ --out $(SYNTH_DIR)/vt_mix.txt
	@grep -h "^cells\|^registers\|^area" $(SYNTH_DIR)/results.txt

synth: $(SYNTH_NETLIST)

# CELLS BY UNIT
# A second synthesis keeps the top's units as modules, only for their cell report. The block's
# netlist stays the flat one above, and the units are summed against its total.
UNIT_DIR      := $(OUT)/units
UNIT_MODULES  := fft_lane infl_mul rfft_pack in_packer out_stream addr_gen xbar exp_unit pass_ctrl apb_regs coef_port
UNIT_WRAPPERS := sram_2048x39 sram_256x32 clock_gate reset_sync

unit-area: $(SYNTH_NETLIST)
	rm -f $(UNIT_DIR)/unit_cells.txt $(UNIT_DIR)/$(TOP).v
	$(call synthesize_units,$(TOP),$(RTL_SOURCES),$(LIB_SS) $(LIB_MACROS),$(FUNC_SDC),$(UNIT_DIR),$(THREADS),$(UNIT_MODULES) $(UNIT_WRAPPERS)) \
		|| { tail -n 5 $(UNIT_DIR)/synth.log; exit 1; }
	mkdir -p $(OUT)/reports
	python3 flow/unit_area.py --report $(UNIT_DIR)/unit_cells.txt --netlist $(UNIT_DIR)/$(TOP).v --flat $(SYNTH_DIR)/cells.txt \
		--top $(TOP) --units $(UNIT_MODULES) --wrappers $(UNIT_WRAPPERS) --out $(OUT)/reports/unit_area.txt

# LAYOUT
# The stock flow runs with the router as its OpenROAD, on the derived library set at the slow
# corner, from the synthesized netlist.
ORFS_WORK    := $(abspath $(OUT))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(TOP)/base
ORFS_LOGS    := $(ORFS_WORK)/logs/asap7/$(TOP)/base
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICG*
ORFS = $(RUN_MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/$(FLOW_CONFIG) PROJECT_DIR=$(PROJECT_DIR) WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) CORNER=WC \
	TECH_LEF=$(LEF_TECH) SC_LEF=$(word 1,$(LEF_CELLS)) \
	ADDITIONAL_LEFS='$(wordlist 2,9,$(LEF_CELLS)) $(LEF_MACROS)' \
	LIB_FILES='$(LIB_SS_ALL)' GDS_FILES='$(GDS_CELLS)' DONT_USE_CELLS='$(FLOW_DONT_USE)'
write_def = LAYOUT_DB=$(1) LAYOUT_DEF=$(2) $(call pnr_script,flow/write_def.tcl,$(2).log,$(THREADS))

FLOORPLAN_INPUTS := $(FLOW_CONFIG) $(FLOORPLAN_SCRIPTS) flow/write_def.tcl $(FUNC_SDC) tools/tools.mk build/lib/manifest.tsv

$(STAMPS)/floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call refresh,floorplan,$(SYNTH_NETLIST) $(FLOORPLAN_INPUTS),$(ORFS))

$(ORFS_RESULTS)/2_floorplan.def: $(STAMPS)/floorplan.sum
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call write_def,$(ORFS_RESULTS)/2_floorplan.odb,$@)

floorplan: $(ORFS_RESULTS)/2_floorplan.def

PLACE_INPUTS := $(FLOW_CONFIG) $(PLACE_SCRIPTS) flow/report_place.tcl flow/congestion_map.tcl

$(STAMPS)/place.sum: $(ORFS_RESULTS)/2_floorplan.def FORCE
	$(call refresh,place,$(ORFS_RESULTS)/2_floorplan.odb $(PLACE_INPUTS),$(ORFS))

$(ORFS_RESULTS)/3_place.def: $(STAMPS)/place.sum
	$(ORFS) do-place
	mkdir -p $(OUT)/reports
	$(call write_def,$(ORFS_RESULTS)/3_place.odb,$@)
	REPORT_DIR=$(OUT)/reports LAYOUT_DB=$(ORFS_RESULTS)/3_place.odb LAYOUT_SDC=$(FUNC_SDC) \
		LIBS='$(LIB_SS_ALL)' $(call pnr_script,flow/report_place.tcl,$(OUT)/reports/place.log,$(THREADS))
	python3 flow/vt_mix.py $@ --out $(OUT)/reports/vt_mix_place.txt
	LEFS='$(LEF_TECH) $(LEF_CELLS) $(LEF_MACROS)' LAYOUT_DEF=$@ IMAGE=$(OUT)/reports/place_congestion.png \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/congestion_map.tcl > $(OUT)/reports/congestion_map.log 2>&1

place: $(ORFS_RESULTS)/3_place.def

# CLOCK TREE AND ROUTING
# From the clock tree on, the flow reads the stage settings of flow/route.mk and repairs at the
# slow and the fast corner.
ORFS_ROUTE = $(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/$(ROUTE_CONFIG) \
	CORNERS='slow fast' SLOW_LIB_FILES='$(LIB_SS_ALL)' FAST_LIB_FILES='$(LIB_FF_ALL)'

CTS_INPUTS := $(FLOW_CONFIG) $(ROUTE_CONFIG) $(CTS_SCRIPTS) $(FUNC_SDC)

$(STAMPS)/cts.sum: $(ORFS_RESULTS)/3_place.def FORCE
	$(call refresh,cts,$(ORFS_RESULTS)/3_place.odb $(CTS_INPUTS),$(ORFS_ROUTE))

$(ORFS_RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(ORFS_ROUTE) do-cts

cts: $(ORFS_RESULTS)/4_cts.odb

ROUTE_INPUTS := $(ROUTE_CONFIG) $(ROUTE_SCRIPTS)

$(STAMPS)/route.sum: $(ORFS_RESULTS)/4_cts.odb FORCE
	$(call refresh,route,$(ORFS_RESULTS)/4_cts.odb $(ROUTE_INPUTS),$(ORFS_ROUTE))

$(ORFS_RESULTS)/5_route.odb: $(STAMPS)/route.sum
	$(ORFS_ROUTE) do-route

route: $(ORFS_RESULTS)/5_route.odb

# GLOBAL ROUTE AND PATH GROUPS
# For judging a floorplan before the detailed route: the global route of the tree's database, and
# the worst path of each group at the slow corner on the database of STAGE (3_place, 4_cts or 5_1_grt).
$(ORFS_RESULTS)/5_1_grt.odb: $(ORFS_RESULTS)/4_cts.odb $(ROUTE_INPUTS)
	$(ORFS_ROUTE) do-5_1_grt

global-route: $(ORFS_RESULTS)/5_1_grt.odb

STAGE ?= 4_cts
path-groups:
	mkdir -p $(OUT)/reports
	LIBS='$(LIB_SS_ALL)' LAYOUT_DB=$(ORFS_RESULTS)/$(STAGE).odb LAYOUT_SDC=$(FUNC_SDC) \
		CLOCK_TREE_BUILT=$(if $(filter 3_place,$(STAGE)),0,1) GROUP_REPORT=$(OUT)/reports/path_groups_$(STAGE).txt \
		$(call pnr_script,flow/path_groups.tcl,$(OUT)/reports/path_groups_$(STAGE).log,$(THREADS))
	cat $(OUT)/reports/path_groups_$(STAGE).txt

# FINAL LAYOUT AND GDS
# The GDS is merged from the kit's cells; the macros have no layout in the kit and stay empty
# cells of their abstract's size.
FINAL_DIR    := $(OUT)/final
FINAL_INPUTS := $(ROUTE_CONFIG) flow/final.tcl

$(STAMPS)/final.sum: $(ORFS_RESULTS)/5_route.odb FORCE
	$(call refresh,final,$(ORFS_RESULTS)/5_route.odb $(FINAL_INPUTS),$(ORFS_ROUTE))

$(FINAL_DIR)/$(TOP).gds: $(STAMPS)/final.sum
	$(ORFS_ROUTE) do-finish do-gds
	mkdir -p $(FINAL_DIR) $(OUT)/reports
	cp $(ORFS_RESULTS)/6_final.def $(FINAL_DIR)/$(TOP).def
	cp $(ORFS_RESULTS)/6_final.gds $@

$(FINAL_DIR)/$(TOP).def: $(FINAL_DIR)/$(TOP).gds

# LAYOUT PICTURES
# The README shows the floorplan picture: macros, cells coloured by unit, pins by group and the
# M9 straps. The routed picture draws the wiring as well, for the run records.
LAYOUT_PICTURE := $(OUT)/reports/layout.png
LAYOUT_ROUTED  := $(OUT)/reports/layout_routed.png

PICTURE_DEF ?= $(FINAL_DIR)/$(TOP).def
# PICTURE_MARK names a prefix of cells to mark, as the derivative does with its spare cells.
PICTURE_MARK ?=
$(LAYOUT_PICTURE): $(PICTURE_DEF) flow/floorplan_image.py
	if [ -n '$(PICTURE_MARK)' ]; then sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \($(PICTURE_MARK)[A-Za-z0-9_]*\).*/\1/p' \
		$< > $(OUT)/reports/marked_cells.txt; fi
	python3 flow/floorplan_image.py --def $< --lef $(LEF_TECH) $(LEF_CELLS) $(LEF_MACROS) --out $@ \
		$(if $(PICTURE_MARK),--mark $(OUT)/reports/marked_cells.txt --mark-label 'spare cell') \
		> $(OUT)/reports/floorplan_image.log

$(LAYOUT_ROUTED): $(PICTURE_DEF) flow/layout_image.tcl
	LEFS='$(LEF_TECH) $(LEF_CELLS) $(LEF_MACROS)' LAYOUT_DEF=$< IMAGE=$(OUT)/reports/layout_routed_full.png \
		IMAGE_WIDTH=700 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/layout_image.tcl > $(OUT)/reports/layout_image.log 2>&1
	convert $(OUT)/reports/layout_routed_full.png -strip -colors 32 PNG8:$@

final gds: $(FINAL_DIR)/$(TOP).gds $(LAYOUT_PICTURE) $(LAYOUT_ROUTED)

# Feed points for the static IR drop, one [power] table for each alignment of the chip's bump grid
# over the block (name:east:north, in um). The sign-off reads the centred one; the others serve
# the second configuration, signoff/conv3d_bumps.toml.
# Release 1.0 was checked at the first six. The grade adds three (design review G11): a quarter pitch
# each way, where 1.0's estimate sweep put its worst VDD case, and three quarters of a pitch east and
# north, where the VDD bumps fall on the bank centres that the six miss.
BUMP_ALIGNMENTS := centre:0:0 half_x:25:0 half_y:0:25 half_xy:25:25 quarter_x:12.5:0 quarter_y:0:12.5
BUMP_ALIGNMENTS_ADDED := quarter_xy:12.5:12.5 three_quarter_x:37.5:0 three_quarter_y:0:37.5
IR_ALIGNMENTS ?= $(BUMP_ALIGNMENTS)
BUMPS_DIR ?= signoff/bumps
ir-sources: $(FINAL_DIR)/$(TOP).def
	mkdir -p $(BUMPS_DIR)
	$(foreach alignment,$(BUMP_ALIGNMENTS) $(BUMP_ALIGNMENTS_ADDED),python3 flow/ir_sources.py $< \
		--shift $(word 2,$(subst :, ,$(alignment))) $(word 3,$(subst :, ,$(alignment))) \
		--toml $(BUMPS_DIR)/$(word 1,$(subst :, ,$(alignment))).toml &&) true

# The drop at each alignment, the ir check alone, each in a folder of its own.
# IR_JOBS of them run side by side; each is mostly one thread and takes about 2.6 GB, so four fit
# beside a whole sign-off. The drop lines of each are printed.
IR_JOBS ?= 4
IR_NAMES = $(filter-out centre,$(foreach entry,$(IR_ALIGNMENTS),$(word 1,$(subst :, ,$(entry)))))
ir-alignments:
	mkdir -p $(OUT)
	printf '%s\n' $(IR_NAMES) | xargs -P $(IR_JOBS) -I NAME sh -c \
		'signoff run $(BUMPS_CONFIG) -D alignment=NAME --only ir -v --out $(OUT)/ir-NAME > $(OUT)/ir-NAME.log 2>&1'; \
		status=$$?; for name in $(IR_NAMES); do echo "$$name:"; grep -h "drop/\|^SIGNOFF" $(OUT)/ir-$$name.log; done; \
		exit $$status

# HAND-OFF VIEWS
# Each corner's timing view and parasitics come from a session with that corner alone. The views
# are written from the functional constraints without the port drivers, which the chip sets.
# Each mode's constraints are read again on the routed database at each corner and handed off
# with their port delays as plain numbers, so that the chip can read them as they are. The IR
# report comes from the sign-off run, when it read this layout. RUN names the layout run in the
# manifest.
# The HANDOFF_ variables may name another layout, as make handoff-1.1 does for the ECO's.
HANDOFF_DB   ?= $(ORFS_RESULTS)/6_final.odb
HANDOFF_DEF  ?= $(FINAL_DIR)/$(TOP).def
HANDOFF_GDS  ?= $(FINAL_DIR)/$(TOP).gds
HANDOFF_DIR  ?= $(OUT)/handoff
HANDOFF_WORK ?= $(OUT)/reports/handoff
VIEW_SDC      = $(HANDOFF_WORK)/conv3d_views.sdc
RCX_RULES    := $(KIT_PLATFORM)/rcx_patterns.rules
SIGNOFF_OUT  ?= build/signoff/$(TOP)
RELEASE      ?= 1.0
RUN          ?=
HANDOFF_INPUTS := flow/handoff.tcl flow/handoff_sdc.tcl flow/port_slack.tcl flow/plain_sdc.py flow/abstract_supply.py \
	flow/ir_report.py flow/handoff_manifest.py flow/vt_mix.py $(FUNC_SDC) constraints/conv3d_shift.sdc $(BUMPS_DIR)/centre.toml

write_views = VIEW_CORNER=$(1) VIEW_LIBS='$(LIB_$(1)_ALL)' VIEW_FIRST=$(2) VIEW_DIR=$(HANDOFF_DIR) VIEW_SDC=$(VIEW_SDC) \
	VIEW_ABSTRACT=$(HANDOFF_WORK)/$(TOP)_abstract.lef LAYOUT_DB=$(HANDOFF_DB) RCX_RULES=$(RCX_RULES) \
	$(call pnr_script,flow/handoff.tcl,$(HANDOFF_WORK)/views_$(1).log,$(THREADS))
write_mode_sdc = VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_LIBS='$(LIB_$(1)_ALL)' \
	MODE_SDC=$(if $(filter func,$(2)),$(FUNC_SDC),constraints/conv3d_$(2).sdc) \
	VIEW_SPEF=$(HANDOFF_DIR)/$(TOP)_$(1).spef LAYOUT_DB=$(HANDOFF_DB) SDC_STEM=$(HANDOFF_WORK)/$(2)_$(1) \
	$(call pnr_script,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/$(2)_$(1).log,$(THREADS)) && \
	python3 flow/plain_sdc.py $(HANDOFF_WORK)/$(2)_$(1).raw.sdc $(HANDOFF_WORK)/$(2)_$(1).arrivals.tsv \
		--corner $(1) --mode $(2) -o $(HANDOFF_DIR)/$(TOP)_$(2)_$(1).sdc

$(HANDOFF_DIR)/MANIFEST.tsv: $(HANDOFF_GDS) $(HANDOFF_DEF) $(HANDOFF_DB) $(HANDOFF_INPUTS) \
		$(wildcard $(SIGNOFF_OUT)/report.json)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(VIEW_SDC)
	$(call write_views,SS,1)
	$(call write_views,TT,0)
	$(call write_views,FF,0)
	python3 flow/abstract_supply.py $(HANDOFF_WORK)/$(TOP)_abstract.lef $(HANDOFF_DEF) -o $(HANDOFF_DIR)/$(TOP).lef
	$(call write_mode_sdc,SS,func)
	$(call write_mode_sdc,TT,func)
	$(call write_mode_sdc,FF,func)
	$(call write_mode_sdc,SS,shift)
	$(call write_mode_sdc,TT,shift)
	$(call write_mode_sdc,FF,shift)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(TOP).gds
	cp $(HANDOFF_DEF) $(HANDOFF_DIR)/$(TOP).def
	cp $(HANDOFF_DB) $(HANDOFF_DIR)/$(TOP).odb
	python3 flow/vt_mix.py $(HANDOFF_DEF) --lef $(LEF_CELLS) $(LEF_MACROS) --out $(HANDOFF_DIR)/vt_mix.txt
	python3 flow/ir_report.py --signoff $(SIGNOFF_OUT) --def $(HANDOFF_DEF) --config $(BUMPS_DIR)/centre.toml \
		--macro-lefs $(LEF_MACROS) --out $(HANDOFF_DIR)
	python3 flow/handoff_manifest.py $(HANDOFF_DIR) --release '$(RELEASE)' --run '$(RUN)' --tool-log $(HANDOFF_WORK)/views_SS.log \
		--func-sdc $(FUNC_SDC)

$(ORFS_RESULTS)/6_final.odb: $(FINAL_DIR)/$(TOP).gds

handoff: $(HANDOFF_DIR)/MANIFEST.tsv

# Release 1.1: the same views of the ECO's database, and its LEF pins against release 1.0's.
ECO11_VIEWS := HANDOFF_DB=$(ECO11_FINAL)/$(TOP).odb HANDOFF_DEF=$(ECO11_FINAL)/$(TOP).def \
	HANDOFF_GDS=$(ECO11_FINAL)/$(TOP).gds HANDOFF_DIR=$(ECO11_DIR)/handoff HANDOFF_WORK=$(ECO11_DIR)/reports/handoff \
	SIGNOFF_OUT=build/signoff/conv3d-eco RELEASE=1.1
handoff-1.1: $(ECO11_FINAL)/$(TOP).gds $(HANDOFF_DIR)/MANIFEST.tsv
	$(RUN_MAKE) --no-print-directory handoff $(ECO11_VIEWS) RUN='$(RUN)'
	python3 flow/compare_pins.py $(HANDOFF_DIR)/$(TOP).lef $(ECO11_DIR)/handoff/$(TOP).lef \
		> $(ECO11_DIR)/reports/handoff/pins_against_1.0.txt || { cat $(ECO11_DIR)/reports/handoff/pins_against_1.0.txt; exit 1; }
	cat $(ECO11_DIR)/reports/handoff/pins_against_1.0.txt

check-views-1.1: $(ECO11_FINAL)/$(TOP).gds
	$(RUN_MAKE) --no-print-directory check-views $(ECO11_VIEWS)

# VIEWS AS THE CHIP READS THEM
# The abstract and one corner's timing view in a top of the block's ports, under the hand-off
# constraints, against the routed block's own port slack. CHECK_DIR may name another copy of
# the views.
CHECK_DIR     ?= $(HANDOFF_DIR)
CHECK_LIMIT   := 5
VIEW_DIFFERENCES ?= flow/view_differences.tsv
check_views = LEF_TECH=$(LEF_TECH) LEF_CELLS='$(LEF_CELLS)' VIEW_LEF=$(CHECK_DIR)/$(TOP).lef CELL_LIBS='$(LIB_$(1))' \
	VIEW_LIB=$(CHECK_DIR)/$(TOP)_$(1).lib VIEW_SDC=$(CHECK_DIR)/$(TOP)_func_$(1).sdc WRAPPER=flow/conv3d_ports.v \
	BLOCK_PORTS=$(HANDOFF_WORK)/func_$(1).ports.tsv DIFFERENCES=$(VIEW_DIFFERENCES) VIEW_CORNER=$(1) \
	VIEW_MODE=func LIMIT_PS=$(CHECK_LIMIT) VIEW_REPORT=$(HANDOFF_WORK)/check_views_$(1).txt \
	$(call pnr_script,flow/check_views.tcl,$(HANDOFF_WORK)/check_views_$(1).log,$(THREADS))

check-views: $(HANDOFF_DIR)/MANIFEST.tsv
	@failed=0; \
	rm -f $(HANDOFF_WORK)/check_views_SS.txt $(HANDOFF_WORK)/check_views_FF.txt; \
	$(call check_views,SS) || failed=1; \
	cat $(HANDOFF_WORK)/check_views_SS.txt || { tail -5 $(HANDOFF_WORK)/check_views_SS.log; failed=1; }; \
	$(call check_views,FF) || failed=1; \
	cat $(HANDOFF_WORK)/check_views_FF.txt || { tail -5 $(HANDOFF_WORK)/check_views_FF.log; failed=1; }; \
	test $$failed -eq 0

# CLOCK FIGURES
# Insertion delay, skew and utilisation of the routed block, one corner per session. CLOCK_DB
# can name another routed database.
REPORT_DIR  := $(OUT)/reports
CLOCK_DB    ?= $(ORFS_RESULTS)/6_final.odb
CLOCK_NAMES ?= clk pclk
clock_report = CLOCK_CORNER=$(1) CLOCK_LIBS='$(2)' CLOCK_TABLE_FIRST=$(3) CLOCKS='$(CLOCK_NAMES)' \
	LAYOUT_DB=$(CLOCK_DB) CLOCK_SDC=$(FUNC_SDC) RCX_RULES=$(RCX_RULES) \
	CLOCK_REPORT=$(REPORT_DIR)/clock_$(1).txt CLOCK_TABLE=$(REPORT_DIR)/clock_table.txt \
	$(call pnr_script,flow/clock_report.tcl,$(REPORT_DIR)/clock_$(1).log,$(THREADS)) \
	|| { tail -n 2 $(REPORT_DIR)/clock_$(1).log; echo "clock-report: $(1) failed"; exit 1; }

clock-report: $(if $(filter $(ORFS_RESULTS)/6_final.odb,$(CLOCK_DB)),$(FINAL_DIR)/$(TOP).gds)
	mkdir -p $(REPORT_DIR)
	rm -f $(REPORT_DIR)/clock_table.txt $(REPORT_DIR)/clock_SS.txt $(REPORT_DIR)/clock_FF.txt
	$(call clock_report,SS,$(LIB_SS_ALL),1)
	$(call clock_report,FF,$(LIB_FF_ALL),0)
	@cat $(REPORT_DIR)/clock_table.txt

# HOLD AT THE SRAM INPUTS
# The SRAM views are typical only, so the repairs keep each macro input MACRO_HOLD_MARGIN ps of hold
# beyond the constraints. This checks it on the routed database, one corner a session, and fails
# on an input under the margin or one that is not tied and has no timed path.
MACRO_HOLD_MARGIN ?= 50
macro_hold = MACRO_CORNER=$(1) MACRO_LIBS='$(LIB_$(1)_ALL)' MACRO_HOLD_MARGIN=$(MACRO_HOLD_MARGIN) \
	LAYOUT_DB=$(CLOCK_DB) MACRO_SDC=$(FUNC_SDC) RCX_RULES=$(RCX_RULES) MACRO_REPORT=$(REPORT_DIR)/macro_hold_$(1).txt \
	$(call pnr_script,flow/macro_hold.tcl,$(REPORT_DIR)/macro_hold_$(1).log,$(THREADS)) \
	|| { tail -n 3 $(REPORT_DIR)/macro_hold_$(1).log; echo "macro-hold: $(1) failed"; failed=1; }

macro-hold: $(if $(filter $(ORFS_RESULTS)/6_final.odb,$(CLOCK_DB)),$(FINAL_DIR)/$(TOP).gds)
	mkdir -p $(REPORT_DIR)
	rm -f $(REPORT_DIR)/macro_hold_SS.txt $(REPORT_DIR)/macro_hold_TT.txt $(REPORT_DIR)/macro_hold_FF.txt
	failed=0; $(call macro_hold,SS); $(call macro_hold,TT); $(call macro_hold,FF); \
		tail -qn 1 $(REPORT_DIR)/macro_hold_SS.txt $(REPORT_DIR)/macro_hold_TT.txt $(REPORT_DIR)/macro_hold_FF.txt; \
		test $$failed -eq 0

# POST-ROUTE ECO
# A repair of setup, hold, slew and load on the extracted routed database, with the flow's margins,
# then a route of the touched nets. It starts from the database of the last make gds and does not
# remake it. It fails on router violations, on limits worse than before, and on slack worse than
# before where it ends below the repair margin.
ECO_DIR      := $(OUT)/eco
ECO_START    := $(ORFS_RESULTS)/6_final.odb
ECO_VARIANT  := $(ORFS_WORK)/results/asap7/$(TOP)/eco
route_setting = $(lastword $(shell sed -n 's/^export $(1) *= *//p' flow/route.mk $(ROUTE_CONFIG)))
eco_timing = LAYOUT_DB=$(1) REPORT_DIR=$(ECO_DIR) REPORT_NAME=$(2) SLOW_LIBS='$(LIB_SS_ALL)' FAST_LIBS='$(LIB_FF_ALL)' \
	RCX_RULES=$(RCX_RULES) TIMING_SDC=$(FUNC_SDC) $(call pnr_script,flow/eco_timing.tcl,$(ECO_DIR)/$(2).log,$(THREADS))
ECO_INPUTS   := flow/eco.tcl flow/eco_timing.tcl flow/eco_report.py flow/global_route.tcl flow/route.mk $(ROUTE_CONFIG) $(FUNC_SDC)

$(ECO_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).gds $(ECO_START) $(ECO_INPUTS)
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR)
	$(call eco_timing,$(ECO_START),before)
	START_DB=$(ECO_START) START_SPEF=$(ECO_DIR)/before.spef ECO_DIR=$(ECO_DIR) ECO_SDC=$(FUNC_SDC) \
		ECO_DB=$(ECO_DIR)/$(TOP).odb ECO_DEF=$(ECO_DIR)/$(TOP).def PLATFORM_DIR=$(KIT_PLATFORM) \
		SLOW_LIBS='$(LIB_SS_ALL)' FAST_LIBS='$(LIB_FF_ALL)' DONT_USE_CELLS='$(FLOW_DONT_USE)' \
		SETUP_SLACK_MARGIN=$(call route_setting,SETUP_SLACK_MARGIN) HOLD_SLACK_MARGIN=$(call route_setting,HOLD_SLACK_MARGIN) \
		VT_SETUP_MARGIN='$(ECO_VT_MARGIN)' $(call pnr_script,flow/eco.tcl,$(ECO_DIR)/eco.log,$(THREADS))
	$(call eco_timing,$(ECO_DIR)/$(TOP).odb,after)
	python3 flow/eco_report.py --before-def $(ORFS_RESULTS)/6_final.def --after-def $(ECO_DIR)/$(TOP).def \
		--before $(ECO_DIR)/before.summary --after $(ECO_DIR)/after.summary --out $(ECO_DIR)/report.txt \
		--setup-margin $(call route_setting,SETUP_SLACK_MARGIN) --hold-margin $(call route_setting,HOLD_SLACK_MARGIN)
	mkdir -p $(ECO_VARIANT) $(ORFS_WORK)/logs/asap7/$(TOP)/eco
	cp $(ECO_DIR)/$(TOP).def $(ECO_VARIANT)/6_final.def
	$(ORFS_ROUTE) FLOW_VARIANT=eco do-gds
	cp $(ECO_VARIANT)/6_final.gds $@

$(ECO_DIR)/$(TOP).def $(ECO_DIR)/$(TOP).odb: $(ECO_DIR)/$(TOP).gds

eco: $(ECO_DIR)/$(TOP).gds

# The grade's scan shift runs on the netlist of its signed-off layout.
$(OUT)/checks/scan_shift/final.v: $(ECO_DIR)/$(TOP).gds
	mkdir -p $(@D)
	LAYOUT_DB=$(ECO_DIR)/$(TOP).odb LAYOUT_NETLIST=$@ NETLIST_LOGIC_ONLY=1 \
		$(call pnr_script,flow/write_netlist.tcl,$(@D)/final.log,$(THREADS))

# COPIES OF THE RTL
# The RTL and bench of release 1.0 are frozen. Every level is built from a copy under build/ with
# patches after them: the mend of the reset crossings (design review P1 to P3) and, for revision 2,
# the release 1.1 patch. Revision 1 takes eco/reset_crossings_rev1.patch; revision 2 takes the 1.1
# patch and then eco/reset_crossings.patch. A third copy holds revision 2 before the mend, only for
# make mend-bench-base.
ECO11_PATCH  := eco/release_1_1.patch
MEND_PATCH   := eco/reset_crossings.patch
MEND1_PATCH  := eco/reset_crossings_rev1.patch

# copy_source(folder, patches)
copy_source = rm -rf $(1) && mkdir -p $(1)/tb && cp -r rtl $(1)/ && cp -r tb/conv3d_tb.sv tb/models $(1)/tb/ && \
	$(foreach patch,$(2),patch -p1 -s -d $(1) < $(patch) &&) touch $(1)/applied

$(SRC_STAMPS)/rev1_src.sum: FORCE
	$(call refresh_at,rev1_src,$(MEND1_PATCH) $(BASE_RTL) $(BASE_BENCH),$(REV1_SRC),$(SRC_STAMPS))

$(REV1_SRC)/applied: $(SRC_STAMPS)/rev1_src.sum
	$(call copy_source,$(REV1_SRC),$(MEND1_PATCH))

$(SRC_STAMPS)/rev2_src.sum: FORCE
	$(call refresh_at,rev2_src,$(ECO11_PATCH) $(MEND_PATCH) $(BASE_RTL) $(BASE_BENCH),$(REV2_SRC),$(SRC_STAMPS))

$(REV2_SRC)/applied: $(SRC_STAMPS)/rev2_src.sum
	$(call copy_source,$(REV2_SRC),$(ECO11_PATCH) $(MEND_PATCH))

$(SRC_STAMPS)/rev2_before.sum: FORCE
	$(call refresh_at,rev2_before,$(ECO11_PATCH) $(BASE_RTL) $(BASE_BENCH),$(REV2_BEFORE),$(SRC_STAMPS))

$(REV2_BEFORE)/applied: $(SRC_STAMPS)/rev2_before.sum
	$(call copy_source,$(REV2_BEFORE),$(ECO11_PATCH))

rev1-src: $(REV1_SRC)/applied
rev2-src: $(REV2_SRC)/applied

# Each mended bench against its revision before the mend: each of the three reset runs must fail
# there, on revision 1 (the frozen RTL) and on revision 2 (the frozen RTL with the 1.1 patch).
MEND_BASE_SIM := build/bench-before-mend
MEND_TESTS    := scale_reset status_reset clear_reset
mend_base = mkdir -p $(MEND_BASE_SIM)/$(1) && \
	verilator --binary --timing --top-module conv3d_tb --Mdir $(MEND_BASE_SIM)/$(1)/obj -j $(THREADS) \
		--build-jobs $(THREADS) --x-assign unique --x-initial unique --assert -Wno-fatal -Wno-SPECIFYIGN \
		-Wno-TIMESCALEMOD $(2) $(addprefix $(3)/,$(BASE_BENCH)) $(KIT_MODELS) \
		> $(MEND_BASE_SIM)/$(1)/build.log 2>&1 || { tail -20 $(MEND_BASE_SIM)/$(1)/build.log; exit 1; }; \
	for test in $(MEND_TESTS); do \
		$(MEND_BASE_SIM)/$(1)/obj/Vconv3d_tb +test=$$test +verilator+rand+reset+2 +period_ns=1.176 \
			> $(MEND_BASE_SIM)/$(1)/$$test.log 2>&1; \
		grep -m 1 "ERROR" $(MEND_BASE_SIM)/$(1)/$$test.log || { echo "mend-bench-base: $(1) $$test gives no error before the mend"; exit 1; }; \
		if [ "$$(tail -n 1 $(MEND_BASE_SIM)/$(1)/$$test.log)" = "BENCH PASS" ]; then \
			echo "mend-bench-base: $(1) $$test passes before the mend"; exit 1; fi; \
	done

mend-bench-base: $(REV1_SRC)/applied $(REV2_SRC)/applied $(REV2_BEFORE)/applied
	rm -rf $(MEND_BASE_SIM)
	@$(call mend_base,revision1,$(BASE_RTL),$(REV1_SRC))
	@$(call mend_base,revision2,$(addprefix $(REV2_BEFORE)/,$(BASE_RTL)),$(REV2_SRC))
	@echo "mend-bench-base: every reset run fails on both revisions before the mend, as it must"

# RELEASE 1.1
# Revision 2 is an ECO on the routed 1.0 database. Its RTL is the mended revision 2 copy, synthesized
# as the block is.
ECO11_RTL    := $(addprefix $(REV2_SRC)/,$(BASE_RTL))
ECO11_SYNTH  := $(ECO11_DIR)/synth
ECO11_NETLIST := $(ECO11_SYNTH)/$(TOP).v

$(STAMPS)/eco11_synth.sum: $(REV2_SRC)/applied build/lib/libs.mk FORCE
	$(call refresh,eco11_synth,$(ECO11_RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk build/lib/manifest.tsv,$(ECO11_RTL))

$(ECO11_NETLIST): $(STAMPS)/eco11_synth.sum
	$(call synthesize,$(TOP),$(ECO11_RTL),$(LIB_SS) $(LIB_MACROS),$(FUNC_SDC),$(ECO11_SYNTH),$(THREADS))
	@grep -h "^cells\|^registers\|^area" $(ECO11_SYNTH)/results.txt

eco-1.1-synth: $(ECO11_NETLIST)

# The revision 2 bench against the revision 1 RTL: its status run must fail there. The first error is
# kept in the log for the run record.
ECO11_BASE_SIM := $(ECO11_DIR)/bench-on-1.0
eco-1.1-bench-base: $(REV1_SRC)/applied $(REV2_SRC)/applied
	mkdir -p $(ECO11_BASE_SIM)
	verilator --binary --timing --top-module conv3d_tb --Mdir $(ECO11_BASE_SIM)/obj -j $(THREADS) \
		--build-jobs $(THREADS) --x-assign unique --x-initial unique --assert -Wno-fatal -Wno-SPECIFYIGN \
		-Wno-TIMESCALEMOD $(addprefix $(REV1_SRC)/,$(BASE_RTL)) $(addprefix $(REV2_SRC)/,$(BASE_BENCH)) $(KIT_MODELS) \
		> $(ECO11_BASE_SIM)/build.log 2>&1 || { tail -20 $(ECO11_BASE_SIM)/build.log; exit 1; }
	$(ECO11_BASE_SIM)/obj/Vconv3d_tb +test=status +verilator+rand+reset+2 +period_ns=1.176 > $(ECO11_BASE_SIM)/status.log 2>&1 || true
	@grep -m 1 "ERROR" $(ECO11_BASE_SIM)/status.log || { echo "eco-1.1-bench-base: no error on the revision 1 RTL"; exit 1; }
	@if [ "$$(tail -n 1 $(ECO11_BASE_SIM)/status.log)" = "BENCH PASS" ]; then \
		echo "eco-1.1-bench-base: the status run passes on the revision 1 RTL"; exit 1; fi
	@echo "eco-1.1-bench-base: the status run fails on the revision 1 RTL, as it must"

# RELEASE 1.1 ECO STAGE
# From the routed 1.0 database of this checkout: the registers that change, by two equivalence runs
# (routed netlist against its synthesis, then the two syntheses); their new fan-in cones as an edit
# list; the edits, placement, repair and route of the touched nets; timing before and after; GDS.
ECO11_WORK   := $(ECO11_DIR)/work
ECO11_ORFS   := $(ORFS_WORK)/results/asap7/$(TOP)/eco11
ECO11_INPUTS := flow/eco_cones.py flow/eco_functional.tcl flow/eco_timing.tcl flow/eco_report.py flow/drop_ports.py \
	flow/write_netlist.tcl flow/global_route.tcl flow/route.mk tools/eco_compare.sh $(FUNC_SDC)
eco11_timing = LAYOUT_DB=$(1) REPORT_DIR=$(ECO11_WORK) REPORT_NAME=$(2) SLOW_LIBS='$(LIB_SS_ALL)' FAST_LIBS='$(LIB_FF_ALL)' \
	RCX_RULES=$(RCX_RULES) TIMING_SDC=$(FUNC_SDC) $(call pnr_script,flow/eco_timing.tcl,$(ECO11_WORK)/$(2).log,$(THREADS))

$(STAMPS)/eco11.sum: $(ECO11_NETLIST) $(FINAL_DIR)/$(TOP).gds FORCE
	$(call refresh,eco11,$(ECO11_NETLIST) $(SYNTH_NETLIST) $(ORFS_RESULTS)/6_final.odb $(ECO11_INPUTS),$(ORFS_ROUTE))

$(ECO11_FINAL)/$(TOP).gds: $(STAMPS)/eco11.sum
	rm -rf $(ECO11_WORK) $(ECO11_FINAL) $(ECO11_ORFS)
	mkdir -p $(ECO11_WORK)/compare/in $(ECO11_FINAL)
	LAYOUT_DB=$(ORFS_RESULTS)/6_final.odb LAYOUT_NETLIST=$(ECO11_WORK)/base_full.v \
		$(call pnr_script,flow/write_netlist.tcl,$(ECO11_WORK)/base_netlist.log,$(THREADS))
	python3 flow/drop_ports.py $(ECO11_WORK)/base_full.v $(ECO11_WORK)/compare/in/base.v --top $(TOP) --port scan_out
	python3 flow/drop_ports.py $(SYNTH_NETLIST) $(ECO11_WORK)/compare/in/old.v --top $(TOP) --port scan_out
	python3 flow/drop_ports.py $(ECO11_NETLIST) $(ECO11_WORK)/compare/in/new.v --top $(TOP) --port scan_out
	tools/eco_compare.sh $(ECO11_WORK)/compare $(THREADS) $(LIB_SS) $(LIB_MACROS)
	python3 flow/eco_cones.py --netlist $(ECO11_NETLIST) --liberty $(LIB_SS) $(LIB_MACROS) \
		--differing $(ECO11_WORK)/compare/differing.txt --base-sources $(SYNTH_DIR)/registers.tsv \
		--new-sources $(ECO11_SYNTH)/registers.tsv --registers-out $(ECO11_WORK)/registers.tsv \
		--tcl $(ECO11_WORK)/edits.tcl --summary $(ECO11_WORK)/cones.txt
	$(call eco11_timing,$(ORFS_RESULTS)/6_final.odb,before)
	START_DB=$(ORFS_RESULTS)/6_final.odb START_SPEF=$(ECO11_WORK)/before.spef ECO_DIR=$(ECO11_WORK) \
		EDIT_LIST=$(ECO11_WORK)/edits.tcl ECO_SDC=$(FUNC_SDC) PLATFORM_DIR=$(KIT_PLATFORM) \
		CHAINS_IN=$(ORFS_RESULTS)/scan_chains.tsv CHAINS_OUT=$(ECO11_FINAL)/scan_chains.tsv \
		ECO_DB=$(ECO11_FINAL)/$(TOP).odb ECO_DEF=$(ECO11_FINAL)/$(TOP).def \
		SLOW_LIBS='$(LIB_SS_ALL)' FAST_LIBS='$(LIB_FF_ALL)' DONT_USE_CELLS='$(FLOW_DONT_USE)' \
		SETUP_SLACK_MARGIN=$(call route_setting,SETUP_SLACK_MARGIN) HOLD_SLACK_MARGIN=$(call route_setting,HOLD_SLACK_MARGIN) \
		$(call pnr_script,flow/eco_functional.tcl,$(ECO11_WORK)/eco.log,$(THREADS)) \
		|| { tail -n 5 $(ECO11_WORK)/eco.log; exit 1; }
	$(call eco11_timing,$(ECO11_FINAL)/$(TOP).odb,after)
	python3 flow/eco_report.py --before-def $(FINAL_DIR)/$(TOP).def --after-def $(ECO11_FINAL)/$(TOP).def \
		--before $(ECO11_WORK)/before.summary --after $(ECO11_WORK)/after.summary --out $(ECO11_WORK)/report.txt \
		--setup-margin $(call route_setting,SETUP_SLACK_MARGIN) --hold-margin $(call route_setting,HOLD_SLACK_MARGIN) --functional
	mkdir -p $(ECO11_ORFS) $(ORFS_WORK)/logs/asap7/$(TOP)/eco11
	cp $(ECO11_FINAL)/$(TOP).def $(ECO11_ORFS)/6_final.def
	$(ORFS_ROUTE) FLOW_VARIANT=eco11 do-gds
	cp $(ECO11_ORFS)/6_final.gds $@

$(ECO11_FINAL)/$(TOP).def $(ECO11_FINAL)/$(TOP).odb: $(ECO11_FINAL)/$(TOP).gds

eco-1.1: $(ECO11_FINAL)/$(TOP).gds

# The floorplan picture of the ECO's layout with its added cells marked.
ECO11_PICTURE := $(ECO11_DIR)/reports/layout_eco.png
$(ECO11_PICTURE): $(ECO11_FINAL)/$(TOP).gds flow/floorplan_image.py
	mkdir -p $(@D)
	awk '$$1 == "gate" && $$2 == "added" || $$1 == "register" && $$2 == "added" { print $$3 }' \
		$(ECO11_WORK)/edits.txt > $(ECO11_DIR)/reports/added_cells.txt
	python3 flow/floorplan_image.py --def $(ECO11_FINAL)/$(TOP).def --lef $(LEF_TECH) $(LEF_CELLS) $(LEF_MACROS) \
		--mark $(ECO11_DIR)/reports/added_cells.txt --out $@ > $(ECO11_DIR)/reports/floorplan_image.log

eco-1.1-picture: $(ECO11_PICTURE)

# The frozen table of the ECO's sign-off, from the stage's edit report; committed.
eco-1.1-frozen: $(ECO11_FINAL)/$(TOP).gds
	python3 flow/eco_frozen.py $(ECO11_WORK)/edits.txt --start $(FINAL_DIR)/$(TOP).def --out signoff/conv3d_eco_frozen.toml

# OWN CHECKS ON THE ECO DATABASE
# The same scripts as for the base, on the ECO's database, netlist and patched RTL.
ECO11_CHECKS := $(ECO11_DIR)/checks
ECO11_NETLIST_FINAL := $(ECO11_CHECKS)/scan_shift/eco.v
ECO11_STEPS  := eco-1.1-scan-sim eco-1.1-xcheck eco-1.1-vt-mix eco-1.1-check-floorplan eco-1.1-clock-report

$(ECO11_NETLIST_FINAL): $(ECO11_FINAL)/$(TOP).gds
	mkdir -p $(@D)
	LAYOUT_DB=$(ECO11_FINAL)/$(TOP).odb LAYOUT_NETLIST=$@ NETLIST_LOGIC_ONLY=1 \
		$(call pnr_script,flow/write_netlist.tcl,$(@D)/eco.log,$(THREADS))

eco-1.1-scan-sim: $(ECO11_NETLIST_FINAL)
	$(RUN_MAKE) --no-print-directory scan-sim SCAN_NETLIST=$< CHECKS_DIR=$(ECO11_CHECKS)

eco-1.1-xcheck: $(REV2_SRC)/applied
	$(RUN_MAKE) --no-print-directory xcheck XCHECK_SOURCE=$(REV2_SRC) CHECKS_DIR=$(ECO11_CHECKS)

eco-1.1-vt-mix: $(ECO11_FINAL)/$(TOP).gds
	mkdir -p $(ECO11_DIR)/reports
	python3 flow/vt_mix.py $(ECO11_FINAL)/$(TOP).def --lef $(LEF_CELLS) $(LEF_MACROS) --out $(ECO11_DIR)/reports/vt_mix.txt

eco-1.1-check-floorplan: $(ECO11_FINAL)/$(TOP).gds
	python3 flow/check_floorplan.py --def $(ECO11_FINAL)/$(TOP).def --lef $(LEF_TECH) $(LEF_CELLS) $(LEF_MACROS) \
		--config flow/config.mk --limits signoff/conv3d.limits.toml

eco-1.1-clock-report: $(ECO11_FINAL)/$(TOP).gds
	$(RUN_MAKE) --no-print-directory clock-report CLOCK_DB=$(ECO11_FINAL)/$(TOP).odb REPORT_DIR=$(ECO11_DIR)/reports

# Not among the ECO's steps, nor among 1.0's: the 1.0 layout leaves two SRAM inputs under the margin
# at FF (runs/grade_1g.rst, Hold at the SRAM inputs).
eco-1.1-macro-hold: $(ECO11_FINAL)/$(TOP).gds
	$(RUN_MAKE) --no-print-directory macro-hold CLOCK_DB=$(ECO11_FINAL)/$(TOP).odb REPORT_DIR=$(ECO11_DIR)/reports

# RELEASE 1.2, 1 GHZ GRADE
# NAME-1.2 makes NAME for the grade (GRADE=1g) in build/conv3d_1g, from the revision 2 copy.
# The grade keeps 1.0's M9 straps, so it is fed at the points that make ir-sources wrote from the
# 1.0 layout, and has no ir-sources of its own.
GRADE_TARGETS := synth floorplan place cts route gds final eco early equiv check-floorplan vt-mix clock-report macro-hold \
	scan-sim xcheck ir-alignments check-views
# The drop at the eight other bump alignments (make ir-alignments-1.2: the five of release 1.0 and the
# three that design review G11 adds) takes about 12 minutes an alignment, each with its own workload
# simulation, and runs apart from make signoff.
GRADE_STEPS   := scan-sim-1.2 xcheck-1.2 vt-mix-1.2 check-floorplan-1.2 clock-report-1.2 macro-hold-1.2
.PHONY: $(addsuffix -1.2,$(GRADE_TARGETS)) handoff-1.2

$(addsuffix -1.2,$(GRADE_TARGETS)): %-1.2: $(REV2_SRC)/applied
	$(RUN_MAKE) --no-print-directory GRADE=1g $*

# The grade's views, and its LEF pins against release 1.0's: every signal pin whole, and the supply
# pins on M9, where the chip's bumps feed them. Changes on M8 are listed as notes.
handoff-1.2: $(REV2_SRC)/applied
	@test -f $(HANDOFF_DIR)/$(TOP).lef || { echo "handoff-1.2: no 1.0 abstract to compare with; make handoff first"; exit 1; }
	$(RUN_MAKE) --no-print-directory GRADE=1g handoff RUN='$(RUN)'
	python3 flow/compare_pins.py $(HANDOFF_DIR)/$(TOP).lef build/conv3d_1g/handoff/$(TOP).lef --supply-layers M9 \
		> build/conv3d_1g/reports/handoff/pins_against_1.0.txt || { cat build/conv3d_1g/reports/handoff/pins_against_1.0.txt; exit 1; }
	cat build/conv3d_1g/reports/handoff/pins_against_1.0.txt

# RELEASE 1.3, COMPACT DERIVATIVE
# NAME-1.3 makes NAME for the derivative (GRADE=compact) in build/conv3d_compact, from the revision 2
# copy. Its M9 straps are its own, so it writes its own bump feed points (make ir-sources-1.3).
COMPACT_TARGETS := synth floorplan place cts global-route path-groups route gds final eco early equiv check-floorplan vt-mix clock-report \
	macro-hold scan-sim xcheck ir-sources ir-alignments spare-report check-views
COMPACT_STEPS   := scan-sim-1.3 xcheck-1.3 vt-mix-1.3 check-floorplan-1.3 clock-report-1.3 macro-hold-1.3 \
	spare-report-1.3 ir-alignments-1.3
.PHONY: $(addsuffix -1.3,$(COMPACT_TARGETS)) handoff-1.3 spare-report

$(addsuffix -1.3,$(COMPACT_TARGETS)): %-1.3: $(REV2_SRC)/applied
	$(RUN_MAKE) --no-print-directory GRADE=compact $*

# The derivative's views, and its LEF pins against release 1.0's: every pin with the same direction,
# use and layers, and every signal pin on the same edge in the same order, at the slot's own positions.
handoff-1.3: $(REV2_SRC)/applied
	@test -f $(HANDOFF_DIR)/$(TOP).lef || { echo "handoff-1.3: no 1.0 abstract to compare with; make handoff first"; exit 1; }
	$(RUN_MAKE) --no-print-directory GRADE=compact handoff RUN='$(RUN)'
	python3 flow/compare_pins.py $(HANDOFF_DIR)/$(TOP).lef build/conv3d_compact/handoff/$(TOP).lef --same-order \
		> build/conv3d_compact/reports/handoff/pins_against_1.0.txt \
		|| { cat build/conv3d_compact/reports/handoff/pins_against_1.0.txt; exit 1; }
	cat build/conv3d_compact/reports/handoff/pins_against_1.0.txt

# The derivative's spare cells on its signed-off layout: count, area, Vt and reach.
spare-report: $(VT_MIX_DEF)
	mkdir -p $(OUT)/reports
	python3 flow/spare_report.py --def $< --lef $(LEF_CELLS) $(LEF_MACROS) > $(OUT)/reports/spares.txt \
		|| { cat $(OUT)/reports/spares.txt; exit 1; }
	cat $(OUT)/reports/spares.txt

# CHECKS
CHECK_FLOORPLAN_ARGS ?=
check-floorplan: $(ORFS_RESULTS)/3_place.def
	python3 flow/check_floorplan.py --def $< --lef $(LEF_TECH) $(LEF_CELLS) $(LEF_MACROS) \
		--config $(FLOW_CONFIG) --limits $(LIMITS) $(CHECK_FLOORPLAN_ARGS)

# Vt mix of the routed database, as it is handed off: instances and cell area of each Vt.
VT_MIX_DEF ?= $(FINAL_DIR)/$(TOP).def
VT_MIX_ARGS ?=
vt-mix: $(VT_MIX_DEF)
	mkdir -p $(OUT)/reports
	python3 flow/vt_mix.py $< --lef $(LEF_CELLS) $(LEF_MACROS) $(VT_MIX_ARGS) --out $(OUT)/reports/vt_mix.txt

# The last netlist of the flow against the RTL, in functional mode, without the scan outputs.
EQUIV_DIR := $(OUT)/equiv
equiv: $(ORFS_RESULTS)/3_place.def
	mkdir -p $(EQUIV_DIR)/in
	LAYOUT_DB=$(ORFS_RESULTS)/3_place.odb LAYOUT_NETLIST=$(EQUIV_DIR)/in/layout_full.v \
		$(call pnr_script,flow/write_netlist.tcl,$(EQUIV_DIR)/netlist.log,$(THREADS))
	python3 flow/drop_ports.py $(EQUIV_DIR)/in/layout_full.v $(EQUIV_DIR)/in/layout.v --top $(TOP) --port scan_out
	$(call prove_equal,$(TOP),$(EQUIV_DIR),$(SYNTH_DIR)/hints,$(THREADS),scan_out,$(LIB_SS) $(LIB_MACROS),$(RTL_SOURCES))

# Constraints and taps of the placed design, before routing.
early: $(ORFS_RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

include checks/checks.mk

# FUNCTION AND MODEL
# The testbench, coverage and mutants under the sign-off command, in a folder of their own.
signoff-function: $(REV1_SRC)/applied
	signoff run signoff/conv3d.toml --only lock,design,bench,coverage,mutants --out $(OUT)/signoff-function

model-checks:
	python3 model/schedule_check.py
	python3 model/accuracy.py

# The ECO configuration's lock, design and bench checks on the patched copy.
eco-1.1-function: $(REV2_SRC)/applied
	signoff run signoff/conv3d_eco.toml --only lock,design,bench --out $(ECO11_DIR)/signoff-function

# The grade's lock, design and bench checks, at its own clock periods.
# The phase table then shows that every run but the workload sweeps pclk over the clk cycle.
grade-function: $(REV2_SRC)/applied
	signoff run signoff/conv3d_1g.toml --only lock,design,bench --out build/conv3d_1g/signoff-function
	python3 grade/phase_spread.py --fixed workload build/conv3d_1g/signoff-function/bench/run.*.log \
		> build/conv3d_1g/signoff-function/phase_spread.txt || { cat build/conv3d_1g/signoff-function/phase_spread.txt; exit 1; }
	cat build/conv3d_1g/signoff-function/phase_spread.txt

# The derivative's lock, design and bench checks: its limits pin the convolution at exactly 49,780
# cycles, so its bench is judged under its own configuration.
compact-function: $(REV2_SRC)/applied
	signoff run signoff/conv3d_compact.toml --only lock,design,bench --out build/conv3d_compact/signoff-function

# CONTINUOUS INTEGRATION
# Four lanes side by side (flow/ci.sh): the bench and model checks, the release 1.0 layout through
# placement, the grade's layout through placement and the derivative's. Every step runs even when an
# earlier one fails, and the last line counts them.
CI_FUNCTION := signoff-function model-checks eco-1.1-function eco-1.1-bench-base mend-bench-base grade-function \
	compact-function
CI_BASE     := check-floorplan equiv early scan-sim xcheck
CI_GRADE    := check-floorplan-1.2 early-1.2
CI_COMPACT  := place-1.3 early-1.3
# Steps that read more than one lane's layout run once every lane has ended.
CI_LAST     := check-floorplan-1.3
ci:
	CI_FUNCTION='$(CI_FUNCTION)' CI_BASE='$(CI_BASE)' CI_GRADE='$(CI_GRADE)' CI_COMPACT='$(CI_COMPACT)' CI_LAST='$(CI_LAST)' flow/ci.sh

# SIGN-OFF
# Every level rebuilt from a clean build folder: release 1.0 to GDS, the 1.1 ECO on its database, the
# 1 GHz grade and the compact derivative, each signed off and checked by the own steps. The lanes and
# their order are flow/signoff.sh.
SIGNOFF_STEPS := scan-sim xcheck vt-mix check-floorplan clock-report
# SIGNOFF_ARGS passes options to the sign-off command, such as --record or --release.
SIGNOFF_ARGS ?=
signoff:
	SIGNOFF_STEPS='$(SIGNOFF_STEPS)' ECO11_STEPS='$(ECO11_STEPS)' GRADE_STEPS='$(GRADE_STEPS)' \
		COMPACT_STEPS='$(COMPACT_STEPS)' flow/signoff.sh $(SIGNOFF_ARGS)

clean:
	rm -rf $(OUT)/synth $(OUT)/orfs $(OUT)/stamps $(OUT)/reports $(OUT)/final $(OUT)/handoff $(CLEAN_EXTRA)

FORCE:

.DELETE_ON_ERROR:
