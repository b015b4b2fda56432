SYNTH_EXE   := gatesyn
PNR_EXE     := /usr/local/bin/laypnr
EQUIV_EXE   := eqcheck
SIM_EXE     := poppy

# SIMULATION
# Four-state simulation of a bench: {files} is its file list, {top} its top module.
SIM_FOUR_STATE = $(SIM_EXE) sim -f {files} --top {top} --seed 1 --threads 4

# $(call simulate,FILES,TOP,SEED) runs a bench from its file list in four states, with its plusargs
# after the call. Units without a timescale take 1ns/1ps, the bench's timescale in sign-off.
simulate = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) --threads 4 --timescale 1ns/1ps

# SYNTHESIS
# $(call synthesize,TOP,SOURCES,LIBS,SDC,OUT_DIR,THREADS)
synthesize = mkdir -p $(5) && SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_LIBS='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_OUT='$(5)' SYNTH_THREADS='$(6)' $(SYNTH_EXE) --run-record $(5)/run.json tools/synth.tcl > $(5)/synth.log 2>&1

# $(call synthesize_units,TOP,SOURCES,LIBS,SDC,OUT_DIR,THREADS,MODULES) is the same synthesis with the
# named modules kept, for the cell report by module in OUT_DIR/unit_cells.txt.
synthesize_units = mkdir -p $(5) && SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_LIBS='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_OUT='$(5)' SYNTH_THREADS='$(6)' SYNTH_KEEP='$(7)' $(SYNTH_EXE) --run-record $(5)/run.json tools/synth_units.tcl \
	> $(5)/synth.log 2>&1

# PLACE AND ROUTE
# $(call pnr_script,SCRIPT,LOG,THREADS) runs an OpenROAD Tcl script in the router.
pnr_script = $(PNR_EXE) -no_splash -threads $(3) -exit $(1) > $(2) 2>&1

# EQUIVALENCE
# $(call prove_equal,TOP,DIR,HINTS,THREADS,REMOVED_PORT,LIBS,SOURCES); DIR/in/layout.v is the netlist.
prove_equal = tools/eqcheck.sh $(1) $(2) $(3) $(4) $(5) $(6) -- $(7)
