# ----------------------------------------------------------------------------
# metal_eco.tcl
# Release 1.1 ring clock feed shortened in metal
# ----------------------------------------------------------------------------

# Release 1.0's final database is rewired in its metal and via layers only.
# No cell is added, removed, moved or resized, so the base layers of release
# 1.0 stand. In shift the ring registers take clk_video through a chain of
# sg13g2_buf_16 from the port, and that chain was sized on an earlier, slower
# tree. Leaving some of its buffers out brings the ring registers back to the
# arrival of the video registers.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(METAL_ECO_START) $::env(METAL_ECO_START_SDC)
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.2f [expr {$value / double($::micron)}]]
}

# Runs one of the stage's scripts in an openroad session of its own, since
# extraction rewrites the wires of the database that it runs on
proc run_session {script args} {
  exec env {*}$args openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    $::env(FLOW_DIR)/$script >@ stdout 2>@ stderr
}

# ----------------------------------------------------------------------------
# Wide clock rule
# ----------------------------------------------------------------------------

# Release 1.0's ECO took the wide rule off every net for its reroutes and put
# it back afterwards. The router then wrote each of those nets again without
# the rule, so their wires are drawn at the default width although the nets
# still name the rule. A wire path that carries the rule starts with a RULE
# opcode (11) in the wire encoding.
proc ruled_paths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ruled 0
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode == 11} {
      incr ruled
    }
  }
  return $ruled
}

set wide_nets {}
set default_width {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  lappend wide_nets $net
  if {[ruled_paths $net] == 0} {
    lappend default_width $net
  }
}
puts "Metal ECO: [llength $default_width] of [llength $wide_nets] wide-rule clock nets are drawn at the default width"

# ----------------------------------------------------------------------------
# Global routes
# ----------------------------------------------------------------------------

# The incremental route keeps the flow's layers and capacity, with clock
# nets on Metal4 and Metal5
source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Ring clock feed
# ----------------------------------------------------------------------------

# Buffers FIRST to FIRST + COUNT - 1 leave the chain. The buffer before them
# drives the one after them through a new net, and their own nets go.
set first [expr {$::env(METAL_ECO_BYPASS_FIRST)}]
set count [expr {$::env(METAL_ECO_BYPASS_COUNT)}]
set last  [expr {$first + $count - 1}]

proc chain_buffer {index} {
  set inst [$::block findInst "clock_ring_chain$index"]
  if {$inst eq "NULL"} {
    error "Metal ECO: no chain buffer clock_ring_chain$index"
  }
  return $inst
}

set driver   [chain_buffer [expr {$first - 1}]]
set receiver [chain_buffer [expr {$last + 1}]]
set feed_net [[$driver findITerm X] getNet]
if {$feed_net eq "NULL" || [llength [$feed_net getITerms]] != 2} {
  error "Metal ECO: [$feed_net getName] is not a point-to-point chain net"
}

set left_out {}
for {set index $first} {$index <= $last} {incr index} {
  lappend left_out [chain_buffer $index]
}

set removed_nets {}
foreach buffer $left_out {
  foreach pin {A X} {
    set net [[$buffer findITerm $pin] getNet]
    if {$net ne "NULL" && [lsearch -exact $removed_nets $net] < 0} {
      lappend removed_nets $net
    }
  }
}
foreach net $removed_nets {
  puts "Metal ECO: net [$net getName] removed"
  odb::dbNet_destroy $net
}

set bypass_net [odb::dbNet_create $block clock_ring_chain[expr {$first - 1}]_bypass]
$bypass_net setSigType CLOCK
[$driver findITerm X] connect $bypass_net
[$receiver findITerm A] connect $bypass_net
lassign [$driver getLocation] driver_x driver_y
lassign [$receiver getLocation] receiver_x receiver_y
puts "Metal ECO: [$bypass_net getName] from [$driver getName] ([microns $driver_x] [microns $driver_y] um)\
  to [$receiver getName] ([microns $receiver_x] [microns $receiver_y] um)"

# Each buffer left out takes its input from the nearest tie cell, so that it
# neither floats nor toggles. The SRAM strips hold a tie cell for every
# constant macro input and register reset, each driving one pin, and one more
# load on it costs nothing.
set ties {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}

set tie_nets {}
foreach buffer $left_out {
  lassign [$buffer getLocation] x y
  set nearest ""
  set distance 0
  foreach tie $ties {
    lassign [$tie getLocation] tie_x tie_y
    set length [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$nearest eq "" || $length < $distance} {
      set nearest  $tie
      set distance $length
    }
  }
  set ties [lsearch -all -inline -not -exact $ties $nearest]
  set tie_net ""
  foreach iterm [$nearest getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_net [$iterm getNet]
    }
  }
  [$buffer findITerm A] connect $tie_net
  lappend tie_nets $tie_net
  puts "Metal ECO: [$buffer getName] input tied to [$nearest getName] ([[$nearest getMaster] getName],\
    net [$tie_net getName], [microns $distance] um away)"
}

# ----------------------------------------------------------------------------
# Shift timing before routing
# ----------------------------------------------------------------------------

# The ring registers now arrive earlier, and their paths into video
# registers, scan paths among them, lose the lateness that covered their
# hold in shift. They are timed at the fast corner on release 1.0's
# extraction, and the stage stops on a miss, because no cell may be added to
# repair one.
write_db $::env(RESULTS_DIR)/5_5_metal_eco_rewired.odb
set start_spef $::env(RESULTS_DIR)/5_5_metal_eco_start_fast.spef
run_session eco_extract.tcl ECO_CORNER=fast ECO_DATABASE=$::env(RESULTS_DIR)/$::env(METAL_ECO_START) \
  ECO_SPEF=$start_spef
run_session metal_eco_timing.tcl ECO_DATABASE=$::env(RESULTS_DIR)/5_5_metal_eco_rewired.odb \
  ECO_SPEF=$start_spef

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The wide-rule nets drawn at the default width lose their wires and are
# routed again on the rule. Any that the router leaves open is routed once
# more at the default width, and keeps no rule, so that the database names
# the width that is drawn.
foreach net $default_width {
  odb::dbWire_destroy [$net getWire]
}
foreach net $tie_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The reroute may add no antenna diode, so any antenna violation stops the
# stage, as does any marker left in the router's report
proc route_nets {pass} {
  set drc_report $::env(REPORTS_DIR)/5_5_metal_eco_drc_$pass.rpt
  file delete $drc_report
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set file [open $drc_report]
  set markers [regexp -all {violation type} [read $file]]
  close $file
  if {$markers} {
    error "Metal ECO: $markers routing violations after pass $pass, see $drc_report"
  }
  if {[check_antennas -report_file $::env(REPORTS_DIR)/5_5_metal_eco_antennas_$pass.log]} {
    error "Metal ECO: antenna violations after routing pass $pass"
  }
}

# Nets whose extraction does not reach every pin, listed by
# metal_eco_opens.tcl
proc open_nets {pass} {
  set database $::env(RESULTS_DIR)/5_5_metal_eco_routed_$pass.odb
  set list     $::env(REPORTS_DIR)/5_5_metal_eco_open_$pass.txt
  write_db $database
  run_session metal_eco_opens.tcl ECO_DATABASE=$database ECO_OPEN_LIST=$list
  set file [open $list]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return [lsearch -all -inline -not -exact $names ""]
}

route_nets 1
set open [open_nets 1]
puts "Metal ECO: [llength $open] nets open after the first pass: $open"

set stays_default {}
if {[llength $open]} {
  global_route -start_incremental -allow_congestion
  foreach name $open {
    set net [$block findNet $name]
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      lappend stays_default $net
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  route_nets 2
  set open [open_nets 2]
  if {[llength $open]} {
    error "Metal ECO: [llength $open] nets still open after the second pass: $open"
  }
}
puts "Metal ECO: [expr {[llength $default_width] - [llength $stays_default]}] wide-rule nets routed on the rule again,\
  [llength $stays_default] left at the default width: [lmap net $stays_default {$net getName}]"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

file copy -force $::env(RESULTS_DIR)/$::env(METAL_ECO_START_SDC) $::env(RESULTS_DIR)/5_route.sdc
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
