# ----------------------------------------------------------------------------
# route_antennas.tcl
# Port buffers fixed again, then antenna repair
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/release_2_0/port_buffers_fixed.tcl
source $::env(FLOW_DIR)/route_antennas.tcl
