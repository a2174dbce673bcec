# ----------------------------------------------------------------------------
# eco_slew.tcl
# Slew repair on the ECO's final routes
# ----------------------------------------------------------------------------

# The ECO's repairs time the nets they change on placement estimates, so a
# long routed net can still be over its slew limit after the last round. In
# run 24 an sg13g2_o21ai_1 drove 290 um to one load at 2.67 ns (limit 2.507
# at the slow corner), and an sg13g2_buf_16 drove 1.1 mm to an SRAM data pin
# at 0.391 ns (limit 0.38 at the fast corner). Each such net gets one buffer
# halfway between its driver and its loads, and only that net is routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set buffer_cell sg13g2_buf_8

# ----------------------------------------------------------------------------
# Extraction of the routes in hand
# ----------------------------------------------------------------------------

# Each corner is extracted in a session of its own, as in the ECO, because
# extraction rewrites the wires that detailed routing later reads
proc read_extraction {database stem} {
  foreach corner {slow fast} {
    set spef $::env(RESULTS_DIR)/${stem}_$corner.spef
    exec env ECO_CORNER=$corner ECO_DATABASE=$database ECO_SPEF=$spef \
      openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
      $::env(FLOW_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
    read_spef -corner $corner $spef
  }
}

# Nets with a pin over its slew limit at either corner, read from the
# timer's own report
proc slew_nets {stem} {
  set nets {}
  foreach corner {slow fast} {
    set report $::env(REPORTS_DIR)/${stem}_$corner.rpt
    report_check_types -max_slew -violators -scenes $corner > $report
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
        set pin [get_pins -quiet $pin_name]
        if {[llength $pin]} {
          dict set nets [get_full_name [get_nets -of_objects $pin]] 1
        }
      }
    }
    close $file
  }
  return [dict keys $nets]
}

read_extraction $::env(RESULTS_DIR)/5_4_eco.odb 5_5_slew_before
set nets [slew_nets 5_5_slew_before]
puts "ECO slew: [llength $nets] nets over the slew limit: $nets"

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

set wide_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend wide_nets [list $net $rule]
    $net setNonDefaultRule NULL
  }
}

source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental -allow_congestion

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

set index 0
set buffered {}
foreach name $nets {
  set net [$block findNet $name]
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq {} || ![llength $loads]} {
    error "net $name has no cell driver or no load"
  }

  set x 0
  set y 0
  foreach load $loads {
    lassign [$load getAvgXY] found load_x load_y
    incr x $load_x
    incr y $load_y
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set units [$block getDbUnitsPerMicron]
  set location [list [expr {($driver_x + $x / [llength $loads]) / 2.0 / $units}] \
                     [expr {($driver_y + $y / [llength $loads]) / 2.0 / $units}]]

  set load_pins {}
  foreach load $loads {
    lappend load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
  }
  insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] -load_pins $load_pins -location $location \
    -buffer_name eco_slew_buffer_$index -net_name eco_slew_net_$index
  lappend buffered $net [[lindex $loads 0] getNet]
  puts "ECO slew: $buffer_cell on $name at $location, loads now on [[[lindex $loads 0] getNet] getName]"
  incr index
}

# A buffer on an SRAM output net is a new SRAM load
source $::env(FLOW_DIR)/block_diodes.tcl
lappend buffered {*}[block_diodes $block]

detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_block_diodes $block

# ----------------------------------------------------------------------------
# Routes of the buffered nets
# ----------------------------------------------------------------------------

foreach net $buffered {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_slew_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_slew_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_slew_antennas.log

foreach entry $wide_nets {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}
filler_placement $::env(FILL_CELLS)
global_connect
source $::env(FLOW_DIR)/release_2_0/port_buffers_fixed.tcl
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

read_extraction $::env(RESULTS_DIR)/5_route.odb 5_5_slew_after
set left [slew_nets 5_5_slew_after]
puts "ECO slew: [llength $left] nets over the slew limit after the repair: $left"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
