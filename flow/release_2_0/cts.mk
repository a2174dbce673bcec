# ----------------------------------------------------------------------------
# cts.mk
# Release 2.0 clock tree settings
# ----------------------------------------------------------------------------

# The trunk and ring trees of release 1.x, fed from the clock port buffers,
# and a ring shift feed sized on the tree just built
export PRE_CTS_TCL = $(FLOW_DIR)/release_2_0/clock_tree.tcl

# Repair after the tree and at global route works to the ECO's setup margin.
# At 0 the fanout trees of sg13g2_buf_2 that repair_design builds were left
# alone while their paths read positive, and in run 21 three of them, at
# about 1 ns a stage, set the signed-off worst path.
export SETUP_SLACK_MARGIN = 0.30
