# ----------------------------------------------------------------------------
# route_antennas.tcl
# Port buffers fixed again, then antenna repair
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/release_2_0/port_buffers_fixed.tcl

# Worst slack on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source $::env(FLOW_DIR)/route_antennas.tcl
