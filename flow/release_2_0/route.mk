# ----------------------------------------------------------------------------
# route.mk
# Release 2.0 global route settings
# ----------------------------------------------------------------------------

# Port buffers that the stage's repair touched are fixed again before the
# antenna repair
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/release_2_0/route_antennas.tcl

# Every SRAM input and every cell input that an SRAM output drives gets an
# antenna diode before global routing. Placed beside the pin, the diodes of
# an SRAM's address pins spread up to 64 um from it once legalized (4_cts of
# run 26), so that is the distance within which a diode counts as the pin's.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/release_2_0/grt_diodes.tcl
export BLOCK_DIODE_REACH_UM = 70
