# ----------------------------------------------------------------------------
# clock_tree.tcl
# Clock trees behind the port buffers, ring feed sized
# ----------------------------------------------------------------------------

set block    [ord::get_db_block]
set ::ring_mux [$block findInst u_clock_mux_ring.u_cell]

# ----------------------------------------------------------------------------
# Trees of release 1.x
# ----------------------------------------------------------------------------

# The shift input of the ring clock mux gets a feed of its own below, so it
# is taken off clk_video first. Left on, it became a sink of the video tree,
# and its branch buffer drove nothing once the feed had replaced it.
[$::ring_mux findITerm A1] disconnect

# The trees start from the nets named after the clock ports. Those nets now
# end at the port buffers, so the buffers' output nets take the port names
# while the trees are built.
set clock_ports {clk_video clk_ring tck}
foreach port $clock_ports {
  [$block findNet $port] rename ${port}_pin
  [$block findNet port_buffer_${port}_net] rename $port
}

source $::env(FLOW_DIR)/clock_trunk.tcl

foreach port $clock_ports {
  [$block findNet $port] rename port_buffer_${port}_net
  [$block findNet ${port}_pin] rename $port
}

# ----------------------------------------------------------------------------
# Row crossings
# ----------------------------------------------------------------------------

# A wide-rule trunk net from the band to a channel crosses an SRAM row. The
# router took six of them round the row's end instead of through a gap
# between macros (run 21, up to 1.5 mm of extra wire and 0.24 ns at the
# sinks below), which the placement estimate cannot see. Where one buffer
# lies beyond the row, it is moved into the row's nearest gap, so that both
# its input and its output run through the gap and every sink keeps the
# same number of stages. Several loads beyond the row get a trunk buffer of
# their own in the gap.
set rows {}
foreach box [lsort -integer -index 1 $::macro_boxes] {
  lassign $box x0 y0 x1 y1
  if {[llength $rows] && $y0 <= [lindex $rows end 1]} {
    lset rows end 1 [expr {max($y1, [lindex $rows end 1])}]
    lset rows end 2 [concat [lindex $rows end 2] [list [list $x0 $x1 $y0 $y1]]]
  } else {
    lappend rows [list $y0 $y1 [list [list $x0 $x1 $y0 $y1]]]
  }
}

set core [$block getCoreArea]
proc row_gaps {spans core} {
  set gaps {}
  set left [$core xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$x0 > $left} {
      lappend gaps [list $left $x0]
    }
    set left [expr {max($left, $x1)}]
  }
  if {$left < [$core xMax]} {
    lappend gaps [list $left [$core xMax]]
  }
  return $gaps
}

set crossings 0
foreach net [$block getNets] {
  if {![regexp {^clock_(tap|region|upper)\d*_\d+_clock$} [$net getName]]} {
    continue
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  foreach row $rows {
    lassign $row low high spans
    set gaps [row_gaps $spans $core]

    # Loads whose straight connection runs over one macro of the row, from
    # one side of it to the other
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set left  [expr {min($x, $driver_x)}]
      set right [expr {max($x, $driver_x)}]
      foreach span $spans {
        lassign $span x0 x1 y0 y1
        if {$x0 <= $left && $x1 >= $right && min($y, $driver_y) < $y0 && max($y, $driver_y) > $y1} {
          lappend far $iterm
          break
        }
      }
    }
    if {![llength $far]} {
      continue
    }

    set nearest {}
    foreach gap $gaps {
      set centre [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}]
      set distance [expr {abs($centre - $driver_x)}]
      if {![llength $nearest] || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $centre]
      }
    }
    incr crossings
    set point [list [lindex $nearest 1] [expr {($low + $high) / 2}]]
    set load  [[lindex $far 0] getInst]
    if {[llength $far] == 1 && [$load getMaster] eq $::trunk_cell} {
      place_at $load $point
      puts [format "Clock crossing: %s moved into the gap at x %.1f um, from %s" [$load getName] \
        [ord::dbu_to_microns [lindex $nearest 1]] [$net getName]]
      continue
    }
    set buffer [odb::dbInst_create $block $::trunk_cell "clock_crossing_$crossings"]
    set below  [odb::dbNet_create $block "clock_crossing_${crossings}_clock"]
    $below setSigType CLOCK
    move_sinks $far $below
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $below
    place_at $buffer $point
    puts [format "Clock crossing: %s to %d loads through the gap at x %.1f um" [$net getName] \
      [llength $far] [ord::dbu_to_microns [lindex $nearest 1]]]
  }
}
puts "Clock crossing: $crossings nets through a gap"
global_connect
detailed_placement

# The spare flip-flops' tie nets reach clock pins, so clock_trunk.tcl hands
# them to the tree builder, which then stops at the dont_touch spares
# (ODB-0370). They are no clocks and are taken off its list.
set builder_nets [lsearch -all -inline -not [lindex $::env(CTS_ARGS) 1] spare_*]
if {[llength $builder_nets]} {
  set ::env(CTS_ARGS) [lreplace $::env(CTS_ARGS) 1 1 $builder_nets]
} else {
  rename ::clock_tree_synthesis {}
  proc ::clock_tree_synthesis {args} {
    puts "Clock trunk: tree builder not run"
  }
}
puts "Clock tree: tree builder on [expr {[llength $builder_nets] ? $builder_nets : {no net}}]"

# ----------------------------------------------------------------------------
# Ring shift feed
# ----------------------------------------------------------------------------

# In shift the ring registers take clk_video through the feed, and their
# arrival must fall among the video registers'. The feed keeps the route that
# ring_clock.tcl laid out, from the port buffer north to the channel and west
# to the mux, and the number of buffers along it is chosen here on the trees
# just built, with the same estimates that time them.
set route {}
for {set index 0} {[set buffer [$block findInst clock_ring_chain$index]] ne "NULL"} {incr index} {
  lappend route [lrange [$buffer getLocation] 0 1]
}
set built $index
lappend route [lrange [$::ring_mux getLocation] 0 1]

set ::legs {}
set ::route_length 0
foreach from [lrange $route 0 end-1] to [lrange $route 1 end] {
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  lappend ::legs [list $from $to $length]
  set ::route_length [expr {$::route_length + $length}]
}

# Point at a given distance along the route
proc route_point {legs distance} {
  foreach leg $legs {
    lassign $leg from to length
    if {$distance <= $length || $leg eq [lindex $legs end]} {
      set share [expr {$length ? min(1.0, double($distance) / $length) : 0.0}]
      return [list [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}] \
                   [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]]
    }
    set distance [expr {$distance - $length}]
  }
}

# Removes the feed and lays out one of count buffers, evenly spaced and the
# first at the route's start
proc build_feed {count} {
  set block [ord::get_db_block]
  set shift_pin [$::ring_mux findITerm A1]
  $shift_pin disconnect
  for {set index 0} {[set buffer [$block findInst clock_ring_chain$index]] ne "NULL"} {incr index} {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  set driver_net [$block findNet port_buffer_clk_video_net]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $::trunk_cell "clock_ring_chain$index"]
    [$buffer findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block "clock_ring_chain${index}_clock"]
    $driver_net setSigType CLOCK
    [$buffer findITerm X] connect $driver_net
    set point [route_point $::legs [expr {$index * $::route_length / $count}]]
    set master [$buffer getMaster]
    $buffer setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
                        [expr {[lindex $point 1] - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
  }
  $shift_pin connect $driver_net
}

# Registers below a clock net, through its buffers, inverters and gates, by
# their timing names
proc registers_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_(buf|inv|slgcp)_} [$master getName]]} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [string map {\\ {}} [[$iterm getInst] getName]]
      }
    }
  }
  return $pins
}

# Shift mode on the placement estimates. The derates stay, since they scale
# every arrival alike.
set_case_analysis 1 [get_ports test_mode]
set_propagated_clock [all_clocks]

set ring_names [dict create]
foreach name [registers_below [[$::ring_mux findITerm X] getNet]] {
  dict set ring_names $name 1
}
# The SRAMs' own clock pins are sinks of the skew limit too, and the
# earliest ones, but not their BIST clock pins
set ring_pins  {}
set video_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name =~ ?_CLK"]
set srams [llength $video_pins]
foreach pin [all_registers -clock clk_video -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    continue
  }
  if {[dict exists $ring_names [get_full_name $cell]]} {
    lappend ring_pins $pin
  } else {
    lappend video_pins $pin
  }
}
puts "Ring feed: [llength $ring_pins] ring registers, [expr {[llength $video_pins] - $srams}] video registers and $srams SRAM clock pins"

# Latest and earliest arrival over pins at the slow corner, in ns
proc arrival_range {pins} {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  return [list [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals]]
}

# Every count from half the built chain to two more is tried, and the one
# with the least skew over every sink is kept
set best {}
for {set count [expr {max(2, $built / 2)}]} {$count <= $built + 2} {incr count} {
  build_feed $count
  estimate_parasitics -placement
  lassign [arrival_range $video_pins] video_late video_early
  lassign [arrival_range $ring_pins] ring_late ring_early
  set skew [expr {max($video_late, $ring_late) - min($video_early, $ring_early)}]
  puts [format "Ring feed: %2d buffers, ring %.3f to %.3f ns, video and SRAM %.3f to %.3f ns, shift skew %.3f ns" \
    $count $ring_early $ring_late $video_early $video_late $skew]
  if {![llength $best] || $skew < [lindex $best 1] - 0.001} {
    set best [list $count $skew]
  }
}
lassign $best count skew
build_feed $count
puts [format "Ring feed: %d buffers kept (ring_clock.tcl laid %d), estimated shift skew %.3f ns" $count $built $skew]

unset_case_analysis [get_ports test_mode]
unset_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Unloaded buffers
# ----------------------------------------------------------------------------

# Every buffer, inverter and clock gate but the spares must drive a pin or a
# port, the clock trees' cells among them
set unloaded {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] ||
      ![regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    lappend unloaded [$inst getName]
  }
}
if {[llength $unloaded]} {
  error "buffers without a load: $unloaded"
}
puts "Clock tree: every buffer, inverter and gate drives a load"
