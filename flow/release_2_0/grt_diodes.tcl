# ----------------------------------------------------------------------------
# grt_diodes.tcl
# SRAM antenna diodes before global routing
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/block_diodes.tcl
set block [ord::get_db_block]

block_diodes $block
global_connect
detailed_placement
check_placement -verbose
if {[report_block_diodes $block]} {
  error "SRAM pins or SRAM loads without an antenna diode"
}
