# ----------------------------------------------------------------------------
# parasitics.tcl
# Release 2.0 wire estimates with clock nets refitted
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/parasitics.tcl

# Clock nets per um of Steiner length, fitted on release 1.1's extraction
set_wire_rc -clock -resistance 1.069E-3 -capacitance 1.361E-4
set_wire_rc -corner fast -clock -resistance 1.069E-3 -capacitance [expr {1.361E-4 * $fast_scale}]
