# ----------------------------------------------------------------------------
# floorplan.mk
# Release 2.0 floorplan, port buffer and spare cell settings
# ----------------------------------------------------------------------------

# Port buffers and spare cells are placed and fixed after the grid, so that
# placement, the clock tree, repair and routing all work around them
export POST_PDN_TCL      = $(FLOW_DIR)/release_2_0/floorplan_cells.tcl
export DONT_BUFFER_PORTS = 1

# Clock nets estimated with the values refitted on release 1.1's extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/release_2_0/parasitics.tcl

# Data ports take a buf_4, the driver that the budgets assume outside. The
# clock ports take the clock tree's own cells.
export PORT_BUFFER       = sg13g2_buf_4
export CLOCK_PORT_BUFFER = sg13g2_buf_16

# Spare groups lie on a staggered grid of 300 by 260 um, whose triangles have
# a circumradius of 173 um, so every open row is within 200 um of a group once
# the groups have been moved onto free rows
export SPARE_PITCH_X    = 300
export SPARE_PITCH_Y    = 260
export SPARE_REACH      = 200

# Repair buffers start at buf_2. The worst setup paths of release 1.1 ran
# through chains of buf_1 that fanout repair had built on nets of 100 to
# 200 fF, at 0.6 to 1.0 ns a stage.
export DONT_USE_CELLS += sg13g2_buf_1
