# ----------------------------------------------------------------------------
# spare_group_removed.tcl
# Database copy with one whole spare group deleted
# ----------------------------------------------------------------------------

# ODB is read and OUT written. The group removed is the one whose cells'
# second nearest group is farthest, so that its region falls out of reach.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach 200.0

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Group centres
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_\d+_\w+$} [$inst getName] -> group]} {
    dict lappend members $group $inst
  }
}
if {[dict size $members] < 2} {
  error "fewer than two spare groups in $::env(ODB)"
}
set centres {}
dict for {group insts} $members {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend centres $group [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# Farthest second nearest group for the cells of each group
set skipped_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
                   ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set gap {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $skipped_types || [$inst getPlacementStatus] eq "NONE"
      || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set first  {}
  set second {}
  foreach {group group_x group_y} $centres {
    set distance [expr {hypot($group_x - $x, $group_y - $y)}]
    if {$first eq "" || $distance < [lindex $first 1]} {
      set second $first
      set first [list $group $distance]
    } elseif {$second eq "" || $distance < [lindex $second 1]} {
      set second [list $group $distance]
    }
  }
  lassign $first group
  set distance [expr {[lindex $second 1] / $dbu}]
  if {![dict exists $gap $group] || $distance > [lindex [dict get $gap $group] 0]} {
    dict set gap $group [list $distance [$inst getName]]
  }
}
if {![dict size $gap]} {
  error "no placed standard cell in $::env(ODB)"
}
set chosen [lindex [lsort -real -decreasing -stride 2 -index {1 0} $gap] 0]
lassign [dict get $gap $chosen] distance name
if {$distance <= $reach} {
  error [format "no group leaves a cell beyond %.0f um when removed, at most %.1f um" $reach $distance]
}

# Cells and tie nets of the group
set nets [lmap level {low high} { $block findNet spare_${chosen}_$level }]
set nets [lsearch -all -inline -not $nets NULL]
foreach net $nets {
  $net setDoNotTouch 0
}
foreach inst [dict get $members $chosen] {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $nets {
  odb::dbNet_destroy $net
}
puts [format "FAULT group %s removed (%d cells), %s then %.1f um from the nearest group" \
  $chosen [llength [dict get $members $chosen]] $name $distance]
write_db $::env(OUT)
