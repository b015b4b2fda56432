include $(PROJECT_DIR)/flow/route.mk
include $(PROJECT_DIR)/flow/config_1g.mk

# 1 GHZ GRADE
export CONSTRAINTS_SDC   = $(PROJECT_DIR)/constraints/conv3d_1g_func.sdc

# CLOCK TREE
# LVT buffers: at placement they took the tree's insertion at SS from about 510 to 415 ps, so OCV
# takes less of the cycle, and the hold cells after the tree from 8,200 to 5,800.
export CTS_ARGS          = -max_skew 30 -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
	-root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
