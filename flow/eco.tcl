# ----------------------------------------------------------------------------
# eco.tcl
# Timing and electrical repair on the routed database
# ----------------------------------------------------------------------------

# The routed wires ran longer than their global routes, and the BIST compare
# reductions behind the SRAM pin rows, driven by small cells, missed setup by
# up to 2.5 ns at sign-off. This stage repairs setup and hold with extracted
# parasitics at both corners and routes only the nets that the repair touched.
# The routed result is then extracted again for a last slew, capacitance and
# fanout repair.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# The stage's constraints were written after the tree was built, with port
# delays counted from the registers' mean clock arrival. Reading the flow
# constraints over them again crashed the timer on the ring ports' second
# input delays (run 15), so they are kept as written.
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Extraction rewrites the router's wires in the database it runs on, which
# detailed routing then refuses (DRT-1010), so each corner's runs in a
# session of its own. One SPEF for both corners read hold 0.16 ns worse than
# sign-off on run 12.
# Nets that a repair makes or changes get placement estimates. Without any,
# the repair of run 15 timed its new nets without wire and left sg13g2_buf_1
# repeaters driving up to 400 fF of routing to the pins of block bank 6.
proc read_extraction {database stem} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set spef $::env(RESULTS_DIR)/${stem}_$corner.spef
    exec env ECO_CORNER=$corner ECO_DATABASE=$database ECO_SPEF=$spef \
      openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
      $::env(FLOW_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
    read_spef -corner $corner $spef
  }
}

proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# Only new and resized cells may move, so that the registers and the clock
# tree keep their places and their routes. Every net of a new, resized or
# moved cell is then unrouted for the incremental global route. Where the
# SRAM antenna diodes are in use (release 2.0), a repair buffer at an SRAM
# pin or load gets its diode here.
proc place_and_unroute {block before} {
  if {[llength [info procs block_diodes]]} {
    block_diodes $block
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]
        && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  if {[llength [info procs block_diodes]]} {
    report_block_diodes $block
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $touched] nets to route again"
}

# Rerouted nets can break antenna rules again (33 nets in run 12), so diodes
# are added and the router runs again, as the route stage does
proc route_changed {} {
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
}

proc report_corners {} {
  foreach corner {slow fast} {
    puts "ECO: worst setup and hold, $corner corner"
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end -digits 3
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 3
  }
}

# Wide clock rule
# The detailed router's incremental passes left 40 of the 117 clock nets on
# the wide rule open (run 17), though no cell of theirs had moved. The rule is
# taken off for the ECO, so that a net the router rips up is routed again at
# the default width, and put back on the nets afterwards.
set wide_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend wide_nets [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
puts "ECO: wide rule taken off [llength $wide_nets] nets"

read_extraction $::env(RESULTS_DIR)/5_3_fillcell.odb 5_4_eco_before

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ----------------------------------------------------------------------------
# Supply short
# ----------------------------------------------------------------------------

# The grid generator adds fill shapes of one supply beside its vias. Where
# one lies across a strap of the other supply, as 80 did before the Metal5
# straps were centred on their own rails, it is removed.
set bin   [expr {10 * [$block getDbUnitsPerMicron]}]
foreach {name other} {VDD VSS VSS VDD} {
  # Wires of the other supply, by layer and by 10 um band of y
  set bands {}
  foreach swire [[$block findNet $other] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      for {set band [expr {[$box yMin] / $bin}]} {$band <= [$box yMax] / $bin} {incr band} {
        dict lappend bands "$layer $band" $box
      }
    }
  }

  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "DRCFILL"} {
        continue
      }
      set near {}
      for {set band [expr {[$box yMin] / $bin}]} {$band <= [$box yMax] / $bin} {incr band} {
        set key "[[$box getTechLayer] getName] $band"
        if {[dict exists $bands $key]} {
          lappend near {*}[dict get $bands $key]
        }
      }
      foreach stranger $near {
        if {[$box xMin] < [$stranger xMax] && [$stranger xMin] < [$box xMax]
            && [$box yMin] < [$stranger yMax] && [$stranger yMin] < [$box yMax]} {
          puts "ECO: $name fill shape on [[$box getTechLayer] getName] at [$box xMin] [$box yMin] removed"
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set before [cell_state $block]

# The incremental routes keep the flow's layers and capacity, clock nets on
# Metal4 and Metal5 among them. Without them the ECO of run 12 routed moved
# clock pins on lower layers, and the routed skew grew from 0.64 to 1.49 ns.
source $::env(FASTROUTE_TCL)

remove_fillers
global_route -start_incremental -allow_congestion

# Scan stitching connects the last flop of four chains to scan_out after the
# port buffers were added, so those ports meet logic directly. Each output
# whose driver is not a buffer, or whose net also feeds logic, gets a buffer
# beside its pin. Buffers added through odb here, without routes, stopped
# the repairs below with EST-0104, so the resizer adds them.
set micron [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  if {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $micron}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $micron}]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_ports [$bterm getName]] -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net
  puts "ECO: buffer added at port [$bterm getName]"
}

repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -repair_tns 100 -verbose

place_and_unroute $block $before
route_changed

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Repeaters placed on straight lines are routed round the SRAM strips, so the
# routed database is extracted again and slew, capacitance and fanout are
# repaired against the extraction, the macro pins' own limits among them.
write_db $::env(RESULTS_DIR)/5_4_eco_routed.odb
read_extraction $::env(RESULTS_DIR)/5_4_eco_routed.odb 5_4_eco_routed
report_check_types -max_slew -max_capacitance -max_fanout -violators

set before [cell_state $block]
global_route -start_incremental -allow_congestion
repair_design -slew_margin 20 -cap_margin 20 -verbose

# repair_design sizes repeaters on straight-line estimates, which the routes
# round the SRAM strips exceed several times (run 15: 360 fF on a net that
# spans 300 um, at A_BIST_WEN of block bank 7). An SRAM pin still over its
# limit gets a buffer beside it, so the long wire ends at a cell input.
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set over {}
foreach line [split $report "\n"] {
  if {![string match "*(VIOLATED)" $line]} {
    continue
  }
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin ne "" && [string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set over [get_full_name $pin] $pin
  }
}

dict for {name pin} $over {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name macro_pin_buffer -net_name macro_pin_net
  puts "ECO: buffer added at $name"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Setup and hold again on the routed extraction, since the reroute moved the
# worst paths by a few picoseconds (run 17: -0.001 ns setup, -0.006 ns hold)
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -repair_tns 100 -verbose
report_corners

place_and_unroute $block $before
route_changed

foreach entry $wide_nets {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
