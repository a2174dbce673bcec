# ----------------------------------------------------------------------------
# spare_check.tcl
# Spare cell groups: kinds, reach, ties, fixing, supplies
# ----------------------------------------------------------------------------

# Run in openroad by spare_check.sh, which sets the environment

set reach_limit 200.0
set listed      8

set odb_file   $::env(ODB)
set kinds_file $::env(SPARE_KINDS)

proc fail {message} {
  puts "FAIL spare check: $message"
  puts "SPARE CHECK FAIL"
  exit 1
}

set failures 0
proc verdict {name problems detail} {
  global failures listed
  puts "[expr {[llength $problems] ? "FAIL" : "PASS"}] $name: $detail"
  foreach problem [lrange $problems 0 [expr {$listed - 1}]] {
    puts "  $problem"
  }
  if {[llength $problems] > $listed} {
    puts "  and [expr {[llength $problems] - $listed}] more"
  }
  if {[llength $problems]} {
    incr failures
  }
}

# Cells of one list that the other lacks, counted with repeats
proc difference {list other} {
  set left {}
  foreach cell $other {
    dict incr left $cell
  }
  set result {}
  foreach cell $list {
    if {[dict exists $left $cell] && [dict get $left $cell] > 0} {
      dict incr left $cell -1
    } else {
      lappend result $cell
    }
  }
  return $result
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

puts "database  $odb_file"
puts "kinds     $kinds_file"
puts ""

if {![file exists $kinds_file]} {
  fail "no spare kinds file $kinds_file"
}
source $kinds_file
if {![info exists spare_kinds] || [dict size $spare_kinds] == 0} {
  fail "$kinds_file sets no spare_kinds"
}

if {![file exists $odb_file]} {
  fail "no database $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc describe {found} {
  lassign $found distance name master x y group
  return [format "%s (%s) at (%.1f, %.1f) um, %.1f um from group %02d" $name $master $x $y $distance $group]
}

# ----------------------------------------------------------------------------
# Spares by group
# ----------------------------------------------------------------------------

# Spares are named spare_<group>_<position>_<cell>, the cell without sg13g2_
set groups  {}
set spares  {}
set counts  {}
set misnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^spare_(\d+)_(\d+)_(\w+)$} $name -> group position cell]} {
    lappend misnamed "$name ($master) does not read as spare_<group>_<position>_<cell>"
    continue
  }
  if {$master ne "sg13g2_$cell"} {
    lappend misnamed "$name is a $master"
  }
  set group    [scan $group %d]
  set position [scan $position %d]
  if {[dict exists $groups $group $position]} {
    lappend misnamed "$name takes position $position of group $group a second time"
  }
  dict set groups $group $position $inst
  dict set spares $inst $group
  dict incr counts $master
}
if {[dict size $spares] == 0} {
  fail "no spare cell in $odb_file"
}

puts [format "%-20s %6s" cell count]
foreach master [lsort [dict keys $counts]] {
  puts [format "%-20s %6d" $master [dict get $counts $master]]
}
puts [format "%-20s %6d" total [dict size $spares]]
puts ""

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

# Each group holds the cells of one kind in the kind's order, ties first
set problems $misnamed
set kind_counts {}
foreach kind [dict keys $spare_kinds] {
  dict set kind_counts $kind 0
}
set centres {}
foreach group [lsort -integer [dict keys $groups]] {
  set members [dict get $groups $group]
  set cells {}
  set sum_x 0.0
  set sum_y 0.0
  foreach position [lsort -integer [dict keys $members]] {
    set inst [dict get $members $position]
    lappend cells [[$inst getMaster] getName]
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set centres $group [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]

  set match ""
  set closest ""
  foreach {kind kind_cells} $spare_kinds {
    if {$cells eq $kind_cells} {
      set match $kind
      break
    }
    set missing [difference $kind_cells $cells]
    set extra   [difference $cells $kind_cells]
    set misses  [expr {[llength $missing] + [llength $extra]}]
    if {$closest eq "" || $misses < [lindex $closest 0]} {
      set closest [list $misses $kind $missing $extra]
    }
  }
  if {$match ne ""} {
    dict incr kind_counts $match
    continue
  }
  lassign $closest misses kind missing extra
  set text [format "group %02d is no kind, nearest %s:" $group $kind]
  if {[llength $missing]} {
    append text " missing [join $missing {, }]"
  }
  if {[llength $extra]} {
    append text " extra [join $extra {, }]"
  }
  if {$misses == 0} {
    append text " cells out of order ([join $cells { }])"
  }
  lappend problems $text
}
set by_kind [join [lmap {kind count} $kind_counts { list $kind $count }] ", "]
verdict "spare kinds" $problems \
  "[dict size $spares] cells in [dict size $groups] groups ($by_kind), [llength $problems] wrong"

# ----------------------------------------------------------------------------
# Reach from every cell
# ----------------------------------------------------------------------------

# Distances run from each cell's centre to the nearest group's centre, the
# mean of its cells' centres. Fillers and decaps (CORE_SPACER) carry no logic
# and are left out. The kit has no tap cells, but well taps and end caps are
# left out too should any appear.
set skipped_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
                   ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set centre_list [dict values $centres]
set group_list  [dict keys $centres]
set measured 0
set unplaced 0
set worst    {-1.0}
set beyond   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $skipped_types || [dict exists $spares $inst]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "NONE"} {
    incr unplaced
    continue
  }
  lassign [centre $inst] x y
  set nearest ""
  set index 0
  foreach point $centre_list {
    lassign $point group_x group_y
    set distance [expr {hypot($group_x - $x, $group_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set nearest_index $index
    }
    incr index
  }
  incr measured
  set found [list [um $nearest] [$inst getName] [$master getName] [um $x] [um $y] [lindex $group_list $nearest_index]]
  if {[lindex $found 0] > [lindex $worst 0]} {
    set worst $found
  }
  if {[lindex $found 0] > $reach_limit} {
    lappend beyond $found
  }
}
if {$measured == 0} {
  fail "no placed standard cell to measure in $odb_file"
}

verdict "spare reach" [lmap found [lsort -real -decreasing -index 0 $beyond] { describe $found }] \
  [format "farthest is %s, limit %.0f um, %d of %d cells beyond it (%d cells not placed)" \
    [describe $worst] $reach_limit [llength $beyond] $measured $unplaced]

# Reach of each type, for the next change in metal. Every tenth measured
# cell is taken, and the figures bear no limit.
set type_points {}
dict for {inst group} $spares {
  dict lappend type_points [[$inst getMaster] getName] [centre $inst]
}
set type_worst {}
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $skipped_types || [dict exists $spares $inst]
      || [$inst getPlacementStatus] eq "NONE" || [incr index] % 10} {
    continue
  }
  lassign [centre $inst] x y
  dict for {type points} $type_points {
    set nearest ""
    foreach point $points {
      set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {![dict exists $type_worst $type] || $nearest > [dict get $type_worst $type]} {
      dict set type_worst $type $nearest
    }
  }
}
puts [format "%-20s %12s" cell "reach (um)"]
foreach type [lsort [dict keys $type_worst]] {
  puts [format "%-20s %12.1f" $type [um [dict get $type_worst $type]]]
}
puts ""

# ----------------------------------------------------------------------------
# Ties and open outputs
# ----------------------------------------------------------------------------

# Active-low set and reset pins take the group's high tie and every other
# input its low tie. The clock pin is an input like any other, although the
# kit's views mark it USE CLOCK.
set tie_levels {sg13g2_tielo {L_LO low} sg13g2_tiehi {L_HI high}}
set problems {}
set inputs  0
set tied    0
set outputs 0
dict for {inst group} $spares {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  set label  [format %02d $group]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin "$name/[$mterm getName]"
    set net [$iterm getNet]

    # Tie cell outputs reach only their own group's spare inputs
    if {[dict exists $tie_levels $master]} {
      lassign [dict get $tie_levels $master] tie_pin level
      if {[$mterm getName] ne $tie_pin} {
        lappend problems "$pin is not the tie output"
        continue
      }
      if {$net eq "NULL"} {
        lappend problems "$pin drives no net"
        continue
      }
      if {[$net getName] ne "spare_${label}_$level"} {
        lappend problems "$pin drives [$net getName], not spare_${label}_$level"
      }
      foreach bterm [$net getBTerms] {
        lappend problems "[$net getName] reaches port [$bterm getName]"
      }
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {$load_inst eq $inst} {
          continue
        }
        set load_pin "[$load_inst getName]/[[$load getMTerm] getName]"
        if {![dict exists $spares $load_inst] || [dict get $spares $load_inst] != $group} {
          lappend problems "[$net getName] reaches $load_pin outside group $label"
        } elseif {![$load isInputSignal]} {
          lappend problems "[$net getName] reaches $load_pin, which is not an input"
        }
      }
      continue
    }

    # Outputs stay open, on no net or on a net of their own
    if {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        lappend problems "$pin drives [$net getName]"
      }
      continue
    }
    if {[$mterm getIoType] ne "INPUT"} {
      lappend problems "$pin is [$mterm getIoType], which the check does not take"
      continue
    }

    # Inputs on the group's own tie net of the right level
    incr inputs
    set level [expr {[$mterm getName] in {RESET_B SET_B} ? "high" : "low"}]
    set tie   [expr {$level eq "high" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    if {$net eq "NULL"} {
      lappend problems "$pin is open"
      continue
    }
    set drivers {}
    set driver_names {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers $other
        lappend driver_names "[[$other getInst] getName]/[[$other getMTerm] getName]"
      }
    }
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
      lappend problems "$pin is on [$net getName], driven by [llength $drivers] cells ([join $driver_names {, }]) and [llength [$net getBTerms]] ports"
      continue
    }
    set driver [[lindex $drivers 0] getInst]
    if {![dict exists $spares $driver] || [dict get $spares $driver] != $group
        || [[$driver getMaster] getName] ne $tie} {
      lappend problems "$pin is on [$net getName], driven by [lindex $driver_names 0], not by a $tie of group $label"
      continue
    }
    incr tied
  }
}
verdict "spare ties" [lsort -dictionary $problems] \
  "$tied of $inputs inputs on their own group's tie cells, $outputs outputs open"

# ----------------------------------------------------------------------------
# Fixed and untouchable
# ----------------------------------------------------------------------------

set problems {}
set held 0
dict for {inst group} $spares {
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM FIXED}} {
    lappend problems "[$inst getName] is $status"
  }
  if {![$inst isDoNotTouch]} {
    lappend problems "[$inst getName] is not dont_touch"
  }
  if {$status in {FIRM FIXED} && [$inst isDoNotTouch]} {
    incr held
  }
}
verdict "spare fixing" [lsort -dictionary $problems] \
  "$held of [dict size $spares] spares FIRM or FIXED and dont_touch"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set problems {}
set joined 0
dict for {inst group} $spares {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
    } else {
      incr joined
    }
  }
}
verdict "spare supplies" [lsort -dictionary $problems] "$joined supply pins on their nets"

puts "SPARE CHECK [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
