# ----------------------------------------------------------------------------
# port_buffers_fixed.tcl
# Port buffers set FIRM again after repair
# ----------------------------------------------------------------------------

# The global route stage's repair left three output buffers PLACED in run
# 21, at their own cell and place. Held with dont_touch instead, the buffers
# stop repair_design with RSZ-3006, because it must buffer in front of the
# scan_out buffers. So each one is fixed again here, but only at the cell,
# place and orientation that the floorplan gave it. Any other change stops
# the stage.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(RESULTS_DIR)/2_floorplan.odb
set planned [[$floorplan getChip] getBlock]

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
  set plan   [$planned findInst [$buffer getName]]
  if {$plan eq "NULL"} {
    error "port [$bterm getName] meets [$buffer getName], which the floorplan did not place"
  }
  set now  [list [[$buffer getMaster] getName] {*}[$buffer getLocation] [$buffer getOrient]]
  set then [list [[$plan getMaster] getName] {*}[$plan getLocation] [$plan getOrient]]
  if {$now ne $then} {
    error "port buffer [$buffer getName] is $now, the floorplan's is $then"
  }
  if {[$buffer getPlacementStatus] ne "FIRM"} {
    $buffer setPlacementStatus FIRM
    lappend refixed [$buffer getName]
  }
}
odb::dbDatabase_destroy $floorplan
puts "Port buffers: [llength $refixed] fixed again [join $refixed { }]"
