# ----------------------------------------------------------------------------
# parasitics.tcl
# Release 2.0 estimates with refitted clock wire values
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. parasitics.tcl]

# Placement and clock tree
# Per um of Steiner length, fitted on the extraction of release 1.1's routed
# clk_video tree, with every net counted once for each sink that it feeds.
# Capacitance is the nets' extracted capacitance over their Steiner length.
# Resistance gives the extracted wire delay along the clock paths. Summing
# each net's resistors, as the fit of run 15 did, would give 2.5 ohm/um on
# the nets of 100 um and more, because the sum puts the via stack of every
# pin in series.
set_wire_rc -clock -resistance 0.940E-3 -capacitance 1.372E-4
set_wire_rc -corner fast -clock -resistance 0.940E-3 -capacitance [expr {1.372E-4 * $fast_scale}]
