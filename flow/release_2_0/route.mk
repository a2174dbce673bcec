# ----------------------------------------------------------------------------
# route.mk
# Release 2.0 global route settings
# ----------------------------------------------------------------------------

# Port buffers that the stage's repair touched are fixed again before the
# antenna repair
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/release_2_0/route_antennas.tcl
