# ----------------------------------------------------------------------------
# route_antennas.tcl
# Port buffers fixed again, SRAM diodes, then antenna repair
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/release_2_0/port_buffers_fixed.tcl

# Diodes for SRAM loads and SRAM pins that the stage's repair buffered
source $::env(FLOW_DIR)/block_diodes.tcl
set block [ord::get_db_block]
global_route -start_incremental
block_diodes $block
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental
if {[report_block_diodes $block]} {
  error "SRAM pins or SRAM loads without an antenna diode"
}

# Worst slack on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source $::env(FLOW_DIR)/route_antennas.tcl
