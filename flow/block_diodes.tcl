# ----------------------------------------------------------------------------
# block_diodes.tcl
# Antenna diodes at the SRAM pins and their loads
# ----------------------------------------------------------------------------

# The router's antenna check sees neither the metal nor the gates inside an
# SRAM, and a driver protects a net only from the metal layer that joins it.
# Every SRAM input and every cell input that an SRAM output drives therefore
# gets an sg13g2_antennanp of its own beside it. The procedures only add
# diodes that are missing, so a stage that moves or buffers these nets calls
# them again before it legalizes.
set ::block_diode_master sg13g2_antennanp
set ::block_diode_reach  $::env(BLOCK_DIODE_REACH_UM)

proc block_diode_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      switch [[$iterm getMTerm] getIoType] {
        INPUT {
          lappend pins $iterm
        }
        OUTPUT {
          foreach load [$net getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load isOutputSignal] || [$master isBlock] || [$master getName] eq $::block_diode_master} {
              continue
            }
            lappend pins $load
          }
        }
      }
    }
  }
  return $pins
}

proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# An SRAM pin's diode goes outside the macro's halo, opposite the pin
proc diode_point {iterm height} {
  lassign [pin_centre $iterm] x y
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [list $x $y]
  }
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $::env(MACRO_HALO_UM)]
  set gaps [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] \
                 [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
  switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { return [list $x [expr {[$box yMin] - $halo - $height}]] }
    1 { return [list $x [expr {[$box yMax] + $halo + $height}]] }
    2 { return [list [expr {[$box xMin] - $halo - $height}] $y] }
    3 { return [list [expr {[$box xMax] + $halo + $height}] $y] }
  }
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc diode_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Finds a diode for pin, taking one from another pin only where that pin
# can move to a diode of its own (one augmenting path of a bipartite match)
proc claim_diode {pin reachable_name owner_name seen_name} {
  upvar $reachable_name reachable $owner_name owner $seen_name seen
  foreach inst [dict get $reachable $pin] {
    if {[dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    if {![dict exists $owner $inst] || [claim_diode [dict get $owner $inst] reachable owner seen]} {
      dict set owner $inst $pin
      return 1
    }
  }
  return 0
}

# Pairs each pin with a diode of its net within reach (dbu), one diode to a
# pin, and returns the pins left without one
proc unprotected_pins {block reach} {
  set by_net {}
  foreach iterm [block_diode_pins $block] {
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }

  set missing {}
  dict for {name pins} $by_net {
    set diodes {}
    foreach other [[$block findNet $name] getITerms] {
      if {[[[$other getInst] getMaster] getName] eq $::block_diode_master} {
        lappend diodes [$other getInst]
      }
    }
    set reachable {}
    foreach iterm $pins {
      set point [pin_centre $iterm]
      set near {}
      foreach inst $diodes {
        set gap [distance $point [diode_centre $inst]]
        if {$gap <= $reach} {
          lappend near [list $gap $inst]
        }
      }
      dict set reachable $iterm [lmap entry [lsort -integer -index 0 $near] { lindex $entry 1 }]
    }
    set owner {}
    foreach iterm $pins {
      set seen {}
      if {![claim_diode $iterm reachable owner seen]} {
        lappend missing $iterm
      }
    }
  }
  return $missing
}

# Adds the missing diodes at their pins, unlegalized, and returns the nets
# that gained one
proc block_diodes {block} {
  set master [[ord::get_db] findMaster $::block_diode_master]
  set width  [$master getWidth]
  set height [$master getHeight]

  set index 0
  foreach inst [$block getInsts] {
    if {[regexp {^block_diode_([0-9]+)$} [$inst getName] -> number] && $number >= $index} {
      set index [expr {$number + 1}]
    }
  }

  set nets {}
  foreach iterm [unprotected_pins $block [ord::microns_to_dbu $::block_diode_reach]] {
    set net [$iterm getNet]
    set inst [odb::dbInst_create $block $master block_diode_$index]
    [$inst findITerm A] connect $net
    lassign [diode_point $iterm $height] x y
    $inst setOrient R0
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $inst setPlacementStatus PLACED
    dict set nets [$net getName] $net
    incr index
  }
  puts "Block diodes: [llength [block_diode_pins $block]] pins, [dict size $nets] nets given new diodes"
  return [dict values $nets]
}

# Lists the pins that have no diode within reach after legalization, and
# returns their number
proc report_block_diodes {block} {
  set pins    [block_diode_pins $block]
  set missing [unprotected_pins $block [ord::microns_to_dbu $::block_diode_reach]]
  puts "Block diodes: [llength $pins] pins, [llength $missing] without a diode within $::block_diode_reach um"
  foreach iterm $missing {
    set gaps {}
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] getName] eq $::block_diode_master} {
        lappend gaps [format %.1f [expr {[distance [pin_centre $iterm] [diode_centre [$other getInst]]] / double([ord::microns_to_dbu 1])}]]
      }
    }
    puts "Block diodes: none at [[$iterm getInst] getName]/[[$iterm getMTerm] getName],\
      diodes of its net at [lsort -real $gaps] um"
  }
  return [llength $missing]
}
