export DESIGN_NAME       = conv3d
export DESIGN_NICKNAME   = conv3d
export PLATFORM          = asap7
export SDC_FILE          = $(PROJECT_DIR)/constraints/conv3d_func.sdc
export VERILOG_FILES     = $(RESULTS_DIR)/1_2_yosys.v

# FLOORPLAN
# Core 351 by 234.09 um (6,500 sites by 867 rows), at 3:2 with the long side west to east. The
# first synthesis gave 42,744 um2 of cells after scan, taps and the ten macros, which fill 52% of
# it. The core starts 2.16 um inside the die, on the grid that the macros are placed on.
export DIE_AREA          = 0 0 355.32 238.41
export CORE_AREA         = 2.16 2.16 353.16 236.25
export FOOTPRINT_TCL     = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/regions.tcl
export TAPCELL_TCL       = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL           = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL      = $(PROJECT_DIR)/flow/pdn_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY     = 0.50
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
