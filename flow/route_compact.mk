include $(PROJECT_DIR)/flow/route.mk
include $(PROJECT_DIR)/flow/config_compact.mk

# COMPACT DERIVATIVE
export CONSTRAINTS_SDC   = $(PROJECT_DIR)/constraints/conv3d_compact_func.sdc
