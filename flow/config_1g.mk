export DESIGN_NAME       = conv3d
export DESIGN_NICKNAME   = conv3d
export PLATFORM          = asap7
export SDC_FILE          = $(PROJECT_DIR)/constraints/conv3d_1g_func.sdc
export VERILOG_FILES     = $(RESULTS_DIR)/1_2_yosys.v

# FLOORPLAN
# The 1 GHz grade drops into the 1.0 slot: the same die, core, pins and macro places, so that the
# M9 straps, which follow the macros, stay where the chip's bumps feed them. The grid below M9 is
# the grade's own.
export DIE_AREA          = 0 0 355.32 238.41
export CORE_AREA         = 2.16 2.16 353.16 236.25
export FOOTPRINT_TCL     = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/regions.tcl
export TAPCELL_TCL       = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL           = $(PROJECT_DIR)/flow/pdn_1g.tcl
export POST_PDN_TCL      = $(PROJECT_DIR)/flow/pdn_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The chains' ends move next to their scan pins after stitching.
export PLACE_DENSITY     = 0.50
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch_1g.tcl
