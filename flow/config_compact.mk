export DESIGN_NAME       = conv3d
export DESIGN_NICKNAME   = conv3d
export PLATFORM          = asap7
export SDC_FILE          = $(PROJECT_DIR)/constraints/conv3d_compact_func.sdc
export VERILOG_FILES     = $(RESULTS_DIR)/1_2_yosys.v

# FLOORPLAN
# The cost-down slot: core 304.29 by 201.42 um (5,635 sites by 746 rows) in the 2.16 um ring of 1.0.
# The macros keep 1.0's order, and the bands and channels between them shrink with the core width.
export DIE_AREA          = 0 0 308.61 205.74
export CORE_AREA         = 2.16 2.16 306.45 203.58
export MACRO_INPUT_BAND  = 14.4
export MACRO_PAIR_CHANNEL = 5.8
export MACRO_OUTPUT_BAND = 10.1
export FOOTPRINT_TCL     = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/regions.tcl
export TAPCELL_TCL       = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL           = $(PROJECT_DIR)/flow/pdn_compact.tcl
export POST_PDN_TCL      = $(PROJECT_DIR)/flow/pdn_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY     = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/place_compact.tcl
