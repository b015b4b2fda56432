include $(PROJECT_DIR)/flow/config.mk

# 1 GHZ GRADE
# The trial keeps the 1.0 floorplan and settings, against the grade's constraints.
export SDC_FILE          = $(PROJECT_DIR)/constraints/conv3d_1g_func.sdc
