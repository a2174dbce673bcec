# ----------------------------------------------------------------------------
# port_buffers_fixed.tcl
# Port buffers set FIRM again after repair
# ----------------------------------------------------------------------------

# The global route stage's repair left three output buffers PLACED in run
# 21, at their own cell and place. Held with dont_touch instead, the buffers
# stop repair_design with RSZ-3006, because it must buffer in front of the
# scan_out buffers, so each is fixed again after the repairs. The port buffer
# check compares cell and place with the floorplan's.
set refixed {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set pins [[$bterm getNet] getITerms]
  if {[llength $pins] != 1} {
    error "port [$bterm getName] meets [llength $pins] cell pins, not one port buffer"
  }
  set buffer [[lindex $pins 0] getInst]
  if {[$buffer getPlacementStatus] ne "FIRM"} {
    $buffer setPlacementStatus FIRM
    lappend refixed [$buffer getName]
  }
}
puts "Port buffers: [llength $refixed] fixed again [join $refixed { }]"
