# ----------------------------------------------------------------------------
# floorplan_cells.tcl
# Supply pins, port buffers and spare cell groups
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/supply_pins.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Free row space
# ----------------------------------------------------------------------------

# Rows are already cut at the macros. Each row keeps a sorted list of the
# stretches still free, and every cell placed here takes its stretch out.
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::origin     [$core xMin]
set ::free {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::free [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set ::free [lsort -integer -index 0 [lsort -integer -index 1 $::free]]

proc take {y x0 x1} {
  set kept {}
  foreach stretch $::free {
    lassign $stretch row_y low high orient
    if {$row_y != $y || $x1 <= $low || $x0 >= $high} {
      lappend kept $stretch
      continue
    }
    if {$x0 > $low} {
      lappend kept [list $row_y $low $x0 $orient]
    }
    if {$x1 < $high} {
      lappend kept [list $row_y $x1 $high $orient]
    }
  }
  set ::free $kept
}

# Nearest free stretch that holds a cell row of the given width, with its
# left edge as close to x as the stretch allows. Returns {distance y x orient}.
proc nearest_space {x y width} {
  set best {}
  foreach stretch $::free {
    lassign $stretch row_y low high orient
    if {$high - $low < $width} {
      continue
    }
    set left [expr {min(max($x, $low), $high - $width)}]
    set left [expr {$::origin + ($left - $::origin + $::site_width - 1) / $::site_width * $::site_width}]
    if {$left + $width > $high} {
      incr left -$::site_width
    }
    if {$left < $low} {
      continue
    }
    set distance [expr {hypot($left - $x, $row_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $row_y $left $orient]
    }
  }
  return $best
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  take $y $x [expr {$x + [[$inst getMaster] getWidth]}]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every data port meets one buffer beside its pin. The net between pin and
# buffer is held, so repair never puts a cell on it and the port's load and
# drive stay those of one cell. The buffer itself is only fixed in place,
# because scan stitching must reconnect the scan_out buffers' inputs. Clock
# ports take the clock tree's cell.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set port_buffer  [$db findMaster $::env(PORT_BUFFER)]
set clock_buffer [$db findMaster $::env(CLOCK_PORT_BUFFER)]
set buffered 0
set held_buffers {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name   [$bterm getName]
  set label  [string map {[ _ ] {}} $name]
  set master [expr {$name in $clock_ports ? $clock_buffer : $port_buffer}]
  set buffer [odb::dbInst_create $block $master "port_buffer_$label"]
  set inner  [odb::dbNet_create $block "port_buffer_${label}_net"]
  set outer  [$bterm getNet]
  if {$outer eq "NULL"} {
    set outer [odb::dbNet_create $block $name]
    $bterm connect $outer
  }
  foreach iterm [$outer getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $outer
  }
  $outer setDoNotTouch 1
  if {[$bterm getIoType] eq "INPUT" && $name ni $clock_ports} {
    lappend held_buffers $buffer
  }

  # Beside the pin, on the row nearest to it and inside the core
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - $::row_height / 2, [$core yMin]), [$core yMax] - $::row_height)}]
  lassign [nearest_space $x $y [$master getWidth]] distance row_y left orient
  place_fixed $buffer $left $row_y $orient
  incr buffered
}
puts "Port buffers: $buffered placed beside their pins and fixed"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/release_2_0/spare_kinds.tcl
set ::kinds [dict values $spare_kinds]

# Rows sampled every 20 um along and every fourth row up, outside the macros'
# placement keep-outs, stand for the cells to come
set keepouts [lmap blockage [$block getBlockages] { $blockage getBBox }]
set samples {}
set step [expr {20 * $dbu}]
foreach stretch $::free {
  lassign $stretch row_y low high
  if {($row_y - [$core yMin]) / $::row_height % 4 != 0} {
    continue
  }
  set y [expr {$row_y + $::row_height / 2}]
  for {set x $low} {$x < $high} {incr x $step} {
    set open 1
    foreach box $keepouts {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend samples [list $x $y]
    }
  }
}

# Spares stay out of the keep-outs like every other cell
foreach box $keepouts {
  foreach stretch $::free {
    lassign $stretch row_y low high
    if {$row_y + $::row_height > [$box yMin] && $row_y < [$box yMax]} {
      take $row_y [$box xMin] [$box xMax]
    }
  }
}

# Each cell of a group takes the free place nearest to the group's point, so
# a group sits in one row where the row is open and stacks over a few rows in
# the narrow gaps between macros. The group's centre is the mean of its cells.
set ::groups {}
proc add_group {kind x y} {
  set cells {}
  set sum_x 0
  set sum_y 0
  foreach cell [lindex $::kinds $kind] {
    set master [[ord::get_db] findMaster $cell]
    set width  [$master getWidth]
    set space  [nearest_space [expr {$x - $width / 2}] [expr {$y - $::row_height / 2}] $width]
    if {![llength $space]} {
      return 0
    }
    lassign $space distance row_y left orient
    take $row_y $left [expr {$left + $width}]
    lappend cells [list $master $left $row_y $orient]
    incr sum_x [expr {$left + $width / 2}]
    incr sum_y [expr {$row_y + $::row_height / 2}]
  }
  set count [llength $cells]
  lappend ::groups [list $kind [expr {$sum_x / $count}] [expr {$sum_y / $count}] $cells]
  return 1
}

proc nearest_group {x y} {
  set nearest ""
  foreach group $::groups {
    lassign $group kind group_x group_y
    set distance [expr {hypot($group_x - $x, $group_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Staggered grid over the core. Each point moves to the nearest sample, so a
# point over a macro lands on open rows beside it, and it is dropped where a
# group already stands nearby.
set pitch_x [expr {round($::env(SPARE_PITCH_X) * $dbu)}]
set pitch_y [expr {round($::env(SPARE_PITCH_Y) * $dbu)}]
set line 0
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
  set column 0
  for {set x [expr {[$core xMin] + ($line % 2 ? $pitch_x : $pitch_x / 2)}]} {$x < [$core xMax]} {incr x $pitch_x} {
    set point [lindex [lsort -real -index 0 [lmap sample $samples {
      list [expr {hypot([lindex $sample 0] - $x, [lindex $sample 1] - $y)}] {*}$sample
    }]] 0]
    lassign $point offset point_x point_y
    set nearest [nearest_group $point_x $point_y]
    if {$nearest eq "" || $nearest > $pitch_x / 2} {
      add_group [expr {($line + $column) % 3}] $point_x $point_y
    }
    incr column
  }
  incr line
}
set grid_groups [llength $::groups]

# Every sample must lie within reach of a group, less 15 um for the rows and
# steps between samples. The farthest sample left over gets a group of its
# own until none is left.
set reach [expr {($::env(SPARE_REACH) - 15) * $dbu}]
set distances [lmap sample $samples { nearest_group {*}$sample }]
while 1 {
  set worst 0
  set index 0
  foreach distance $distances {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
    incr index
  }
  if {$worst <= $reach} {
    break
  }
  lassign [lindex $samples $worst_index] x y
  set kind [expr {[llength $::groups] % 3}]
  if {![add_group $kind $x $y]} {
    error "no free row for a spare group near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
  }
  lassign [lindex $::groups end] kind group_x group_y
  set distances [lmap sample $samples distance $distances {
    expr {min($distance, hypot([lindex $sample 0] - $group_x, [lindex $sample 1] - $group_y))}
  }]
  if {[lindex $distances $worst_index] > $reach} {
    error "no spare group can reach [expr {$x / $dbu}] [expr {$y / $dbu}] um"
  }
}

# Ties first in each group. Every input is tied low, but for a flip-flop's
# reset, which is tied high.
set index 0
set cells 0
set spares {}
set spare_nets {}
foreach group $::groups {
  set label [format %02d $index]
  set low   [odb::dbNet_create $block "spare_${label}_low"]
  set high  ""
  set position 0
  foreach cell [lindex $group 3] {
    lassign $cell master x y orient
    set name [string range [$master getName] 7 end]
    set inst [odb::dbInst_create $block $master [format "spare_%s_%02d_%s" $label $position $name]]
    switch $name {
      tielo {
        [$inst findITerm L_LO] connect $low
      }
      tiehi {
        set high [odb::dbNet_create $block "spare_${label}_high"]
        [$inst findITerm L_HI] connect $high
      }
      default {
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          set net [expr {[$mterm getName] eq "RESET_B" ? $high : $low}]
          [$inst findITerm [$mterm getName]] connect $net
        }
      }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend spares $inst
    incr position
    incr cells
  }
  lappend spare_nets $low {*}$high
  incr index
}
puts "Spare cells: $cells in $index groups, $grid_groups of them on the grid"

# The supply pins are joined before the spares and the input port buffers
# are held, because global_connect passes over dont_touch instances
# (ODB-0383). Repair then buffers behind an input port buffer and never sizes
# it up in place, where a larger cell no longer fits its fixed site. Output
# port buffers stay free, because repair_design must be able to buffer in
# front of them (RSZ-3006).
global_connect
foreach object [concat $spares $spare_nets $held_buffers] {
  $object setDoNotTouch 1
}
puts "Port buffers: [llength $held_buffers] input buffers held"

