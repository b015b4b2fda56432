include $(PROJECT_DIR)/flow/route.mk

# 1 GHZ GRADE
export SDC_FILE          = $(PROJECT_DIR)/constraints/conv3d_1g_func.sdc
export CONSTRAINTS_SDC   = $(PROJECT_DIR)/constraints/conv3d_1g_func.sdc
