# ----------------------------------------------------------------------------
# supply_pins.tcl
# TopMetal1 supply taps on the north and south edges
# ----------------------------------------------------------------------------

# Each net is fed only at five TopMetal1 pads on the ends of its straps, three
# on the north edge at 1/6, 1/2 and 5/6 of the width and two on the south edge
# at 1/4 and 3/4. The pad sits on the strap nearest to each point.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set top      [[[ord::get_db] getTech] findLayer TopMetal1]
set pad_size [expr {round(10.0 * $dbu)}]

set taps {}
foreach fraction {0.1666667 0.5 0.8333333} {
  lappend taps [list north [expr {round([$die xMin] + $fraction * [$die dx])}]]
}
foreach fraction {0.25 0.75} {
  lappend taps [list south [expr {round([$die xMin] + $fraction * [$die dx])}]]
}

foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial

  # pdngen makes a pin of every strap end that reaches the die edge
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }

  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $top && [$box yMax] == [$die yMax] && [$box yMin] == [$die yMin]} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }

  foreach tap $taps {
    lassign $tap edge x
    set nearest [lindex [lsort -real -index 0 [lmap strap $straps {
      list [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2.0 - $x)}] {*}$strap
    }]] 0]
    lassign $nearest distance x0 x1
    if {$edge eq "north"} {
      set y0 [expr {[$die yMax] - $pad_size}]
      set y1 [$die yMax]
    } else {
      set y0 [$die yMin]
      set y1 [expr {[$die yMin] + $pad_size}]
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $top $x0 $y0 $x1 $y1
    $pin setPlacementStatus FIRM
  }
}
