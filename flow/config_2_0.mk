# ----------------------------------------------------------------------------
# config_2_0.mk
# OpenROAD flow settings for release 2.0
# ----------------------------------------------------------------------------

# Release 2.0 places and routes the synthesized netlist of release 1.0 again.
# Its settings start from release 1.0's and each stage file below changes
# only what differs.
include $(dir $(DESIGN_CONFIG))config.mk

include $(FLOW_DIR)/release_2_0/floorplan.mk
include $(FLOW_DIR)/release_2_0/place.mk
include $(FLOW_DIR)/release_2_0/cts.mk
include $(FLOW_DIR)/release_2_0/route.mk
