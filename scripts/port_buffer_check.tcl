# ----------------------------------------------------------------------------
# port_buffer_check.tcl
# One fixed buffer beside every signal pin
# ----------------------------------------------------------------------------

# Run by openroad with ODB and FLOORPLAN_ODB set. PORT_BUFFER_FAULT=moved
# first moves one buffer 100 um from its pin, and PORT_BUFFER_FAULT=resized
# gives one a larger cell in place, which the check must both refuse.

set reach_um 50.0

proc fail {message} {
  puts "PORT BUFFERS FAIL: $message"
  exit 1
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  fail "no database [expr {[info exists ::env(ODB)] ? $::env(ODB) : {(ODB not set)}}]"
}
if {![info exists ::env(FLOORPLAN_ODB)] || ![file exists $::env(FLOORPLAN_ODB)]} {
  fail "no floorplan database [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : {(FLOORPLAN_ODB not set)}}]"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_ODB)
set planned [[$floorplan getChip] getBlock]

set fault [expr {[info exists ::env(PORT_BUFFER_FAULT)] ? $::env(PORT_BUFFER_FAULT) : ""}]
set buffer [$block findInst port_buffer_m_out_tvalid]
if {$fault eq "moved"} {
  lassign [$buffer getLocation] x y
  $buffer setPlacementStatus PLACED
  $buffer setLocation [expr {$x - 100 * $dbu}] $y
  $buffer setPlacementStatus FIRM
} elseif {$fault eq "resized"} {
  $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
} elseif {$fault ne ""} {
  fail "unknown fault $fault"
}

# ----------------------------------------------------------------------------
# Each signal port
# ----------------------------------------------------------------------------

set failures 0
set farthest [dict create INPUT {0.0 none} OUTPUT {0.0 none}]
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  incr ports
  set name      [$bterm getName]
  set direction [$bterm getIoType]
  set net       [$bterm getNet]
  set iterms    [expr {$net eq "NULL" ? {} : [$net getITerms]}]
  if {[llength $iterms] != 1} {
    puts "PORT BUFFERS: $name meets [llength $iterms] cell pins, not one buffer"
    incr failures
    continue
  }

  set iterm  [lindex $iterms 0]
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin    [expr {$direction eq "INPUT" ? "A" : "X"}]
  if {![string match sg13g2_buf_* $master] || [[$iterm getMTerm] getName] ne $pin} {
    puts "PORT BUFFERS: $name meets [$inst getName] ($master) at [[$iterm getMTerm] getName]"
    incr failures
    continue
  }
  if {![string match port_buffer_* [$inst getName]] || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "PORT BUFFERS: $name meets [$inst getName], which the floorplan did not fix ([$inst getPlacementStatus])"
    incr failures
  }

  # Cell, place and orientation as the floorplan left them
  set plan [$planned findInst [$inst getName]]
  if {$plan eq "NULL"} {
    puts "PORT BUFFERS: $name meets [$inst getName], which the floorplan does not hold"
    incr failures
  } else {
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set then [list [[$plan getMaster] getName] {*}[$plan getLocation] [$plan getOrient]]
    if {$now ne $then} {
      puts "PORT BUFFERS: $name meets [$inst getName] as $now, the floorplan's is $then"
      incr failures
    }
  }

  set box [[lindex [$bterm getBPins] 0] getBBox]
  set cell [$inst getBBox]
  set distance [expr {hypot(([$box xMin] + [$box xMax] - [$cell xMin] - [$cell xMax]) / 2.0,
                            ([$box yMin] + [$box yMax] - [$cell yMin] - [$cell yMax]) / 2.0) / $dbu}]
  if {$distance > [lindex [dict get $farthest $direction] 0]} {
    dict set farthest $direction [list $distance $name]
  }
  if {$distance > $reach_um} {
    puts [format "PORT BUFFERS: %s is %.1f um from its buffer" $name $distance]
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {!$ports} {
  fail "no signal port in $::env(ODB)"
}
foreach direction {INPUT OUTPUT} {
  lassign [dict get $farthest $direction] distance name
  puts [format "Port buffers: %-6s farthest %.1f um (%s)" [string tolower $direction] $distance $name]
}
if {$failures} {
  fail "$failures of $ports ports"
}
puts "PORT BUFFERS PASS: $ports ports, each with one fixed buffer within $reach_um um of its pin, at the floorplan's cell and place"
