# ----------------------------------------------------------------------------
# eco.tcl
# Routed repair, then rounds timed on the final routes
# ----------------------------------------------------------------------------

# The design is loaded here first, so that the cell list holds for every
# repair of the ECO. The flow applies it only inside its own stages, and the
# ECO of run 21 left 27 sg13g2_buf_1 in the final netlist.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

source $::env(FLOW_DIR)/block_diodes.tcl
source $::env(FLOW_DIR)/eco.tcl

source $::env(FLOW_DIR)/release_2_0/port_buffers_fixed.tcl
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# ----------------------------------------------------------------------------
# Rounds on the final routes
# ----------------------------------------------------------------------------

# The ECO times the nets that its last repair changed on placement estimates,
# and their routes are slower. In run 21 the worst setup path read +0.293 ns
# there and +0.135 ns at sign-off, on the same extraction of the same wires
# but for the nets routed last. The written database is extracted again, and
# while it misses a floor the repair and its reroute are repeated.
proc worst {min_max} {
  return [expr {[sta::worst_slack_cmd $min_max] * 1e9}]
}

# A round can also end worse than it began, so the database of the best
# round so far is kept, and it is the one left when the rounds run out.
set final $::env(RESULTS_DIR)/5_route.odb
set kept  $::env(RESULTS_DIR)/5_4_eco_best.odb
set best  {}
for {set round 1} {1} {incr round} {
  # Fillers that the ECO placed and joined to the supplies must go before
  # the estimate, or the next repair stops with EST-0104
  remove_fillers
  read_extraction $final 5_4_eco_round$round
  report_corners
  set setup [worst max]
  set hold  [worst min]
  puts [format "ECO round %d: worst setup %+.3f ns, worst hold %+.3f ns on the final routes" $round $setup $hold]
  set shortfall [expr {min($setup - $::env(ECO_SETUP_FLOOR), $hold - $::env(ECO_HOLD_FLOOR))}]
  if {$shortfall >= 0} {
    break
  }
  if {![llength $best] || $shortfall > [lindex $best 0]} {
    file copy -force $final $kept
    set best [list $shortfall $round]
  }
  if {$round > $::env(ECO_ROUNDS)} {
    file copy -force $kept $final
    puts "ECO round $round: floors of $::env(ECO_SETUP_FLOOR) and $::env(ECO_HOLD_FLOOR) ns not reached,\
      the database of round [lindex $best 1] is kept"
    break
  }

  set wide_nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend wide_nets [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }

  set before [cell_state $block]
  # Without removing buffers: when a removal changes a routed net's pins,
  # repair_timing stops with RSZ-0074, because it times that net on the
  # incremental global route, which still holds the old pins
  global_route -start_incremental -allow_congestion
  repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -repair_tns 100 -verbose -sequence "sizeup,swap,buffer,clone,split"
  place_and_unroute $block $before
  route_changed

  foreach entry $wide_nets {
    lassign $entry net rule
    $net setNonDefaultRule $rule
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  source $::env(FLOW_DIR)/release_2_0/port_buffers_fixed.tcl
  orfs_write_db $final
}
