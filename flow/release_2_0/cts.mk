# ----------------------------------------------------------------------------
# cts.mk
# Release 2.0 clock tree settings
# ----------------------------------------------------------------------------

# The trunk and ring trees of release 1.x, fed from the clock port buffers,
# and a ring shift feed sized on the tree just built
export PRE_CTS_TCL = $(FLOW_DIR)/release_2_0/clock_tree.tcl
