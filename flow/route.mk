include $(PROJECT_DIR)/flow/config.mk

# CLOCK TREE
# The tree is built without the stock repair; post_cts.tcl reads the constraints again over the
# built tree and then repairs. Skew is bounded at 30 ps, the flow's own bound, well inside the
# sign-off limit of 58.8 ps on registers at the ports, so that the builder does not spend skew on timing.
export PRE_CTS_TCL       = $(PROJECT_DIR)/flow/cts.tcl
export POST_CTS_TCL      = $(PROJECT_DIR)/flow/post_cts.tcl
export CONSTRAINTS_SDC   = $(PROJECT_DIR)/constraints/conv3d_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS          = -max_skew 30 -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
	-root_buf BUFx16f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
# The repairs run on estimated wires. Hold kept 10 ps in hand there and read +2 ps at the fast
# corner once extracted, so it keeps 15.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 15
export SKIP_REPORT_METRICS = 1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
export MIN_CLK_ROUTING_LAYER = M4
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3

# DETAILED ROUTE
# Decap and filler cells go in before the detailed route, so that the router sees them.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/fill.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
# Each Vt gets its own decap and filler cells, so that the implant layers line up.
FILL_MASTERS     = DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS        = $(foreach vt,R L,$(addsuffix _ASAP7_75t_$(vt),$(FILL_MASTERS)))

# FINISH
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final.tcl
export GDS_ALLOW_EMPTY   = fakeram7_.*
