# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------

# FLOORPLAN_FAULT=flipped_macro, signal_layer or no_scan plants one fault in
# memory, which the check must catch. no_scan takes each scan flop as its
# plain twin, in size and in the chains, as a database without the scan swap
# would.

set fault [expr {[info exists ::env(FLOORPLAN_FAULT)] ? $::env(FLOORPLAN_FAULT) : ""}]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilization_target    0.54
set utilization_tolerance 0.02
set west_width            1200.0
set west_density_limit    0.60
set scan_chain_count      8
set routing_layers        {Metal2 Metal5}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc load_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env(RESULTS_DIR)/$file
  return [[$db getChip] getBlock]
}

# Global placement before repair, and the legalized placement after it
set placed [load_block 3_3_place_gp.odb]
set final  [load_block 3_place.odb]
set dbu    [$placed getDbUnitsPerMicron]

# Flow settings, from the main file and each stage's file
set settings {}
# A flow variant's own files, named by VARIANT_SETTINGS, come last and
# override the stage files
set setting_files [concat flow/config.mk [lsort [glob flow/stages/*.mk]]]
if {[info exists ::env(VARIANT_SETTINGS)] && $::env(VARIANT_SETTINGS) ne ""} {
  lappend setting_files {*}[lsort [glob $::env(VARIANT_SETTINGS)/*.mk]]
}
foreach file $setting_files {
  set config [open $file]
  foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}

set failures 0
proc verdict {name passed detail} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} {
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlap {box x0 y0 x1 y1} {
  set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

proc find_memories {block} {
  set memories {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[string match RM_IHPSG13_2P_* [$master getName]]} {
      dict set memories accumulator $inst
    } elseif {[regexp {gen_bank\\?\[(\d+)\\?\]} $name -> bank]} {
      if {[string match *tile_state* $name]} {
        dict set memories tile$bank $inst
      } else {
        dict set memories block$bank $inst
      }
    }
  }
  return $memories
}

set memories [find_memories $final]

if {$fault eq "flipped_macro"} {
  set flipped [dict get $memories block0]
  $flipped setPlacementStatus PLACED
  $flipped setOrient [expr {[$flipped getOrient] eq "MX" ? "R0" : "MX"}]
  puts "FAULT block bank 0 flipped in memory"
}
if {$fault eq "signal_layer"} {
  dict set settings MAX_ROUTING_LAYER TopMetal1
  puts "FAULT MAX_ROUTING_LAYER set to TopMetal1 in memory"
}

# ----------------------------------------------------------------------------
# Utilization after the scan swap
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set plain [[$placed getDataBase] findMaster sg13g2_dfrbpq_1]
foreach inst [$placed getInsts] {
  set master [$inst getMaster]
  if {$fault eq "no_scan" && [$master getName] eq "sg13g2_sdfrbpq_1"} {
    set master $plain
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$placed getCoreArea]
set core_area   [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%%" \
    [expr {100 * $utilization}] [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
    [expr {$core_area / $dbu / $dbu}] [expr {100 * $utilization_target}]]

# ----------------------------------------------------------------------------
# Macro strips and orientations
# ----------------------------------------------------------------------------

# Pins lie on the bottom edge of an unflipped SRAM, so R0 faces down and MX up
set rows {
  north_edge  {block0 block1 block2}      R0 top
  north_inner {block3 tile0 tile1}        R0 {}
  south_inner {block4 block5 accumulator} MX {}
  south_edge  {block6 block7}             MX bottom
}

set channel [expr {round([dict get $settings MACRO_CHANNEL_UM] * $dbu)}]
foreach {row names orientation edge} $rows {
  set problems {}
  foreach name $names {
    if {![dict exists $memories $name]} {
      lappend problems "$name missing"
      continue
    }
    set inst [dict get $memories $name]
    if {[$inst getOrient] ne $orientation} {
      lappend problems "$name is [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    if {$edge eq "top" && [$box yMax] != [$core yMax]} {
      lappend problems "$name is off the north edge"
    }
    if {$edge eq "bottom" && [$box yMin] != [$core yMin]} {
      lappend problems "$name is off the south edge"
    }
  }
  verdict "strip $row" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems ", "] : "[join $names { }] in place, $orientation"}]
}

# The edge row of each strip faces a channel between the rows
foreach {edge_name inner_name side} {block0 block3 north block6 block4 south} {
  set edge_box  [[dict get $memories $edge_name] getBBox]
  set inner_box [[dict get $memories $inner_name] getBBox]
  set gap [expr {$side eq "north" ? [$edge_box yMin] - [$inner_box yMax] : [$inner_box yMin] - [$edge_box yMax]}]
  verdict "channel $side" [expr {abs($gap - $channel) <= $dbu}] [format "%.2f um between the rows" [um $gap]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo [expr {round([dict get $settings MACRO_HALO_UM] * $dbu)}]
set problems {}
set keepouts {}
foreach {name inst} $memories {
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
  lappend keepouts [list $name $x0 $y0 $x1 $y1]
  set covered 0
  foreach blockage [$final getBlockages] {
    set keepout [$blockage getBBox]
    if {[$keepout xMin] <= $x0 && [$keepout yMin] <= $y0 && [$keepout xMax] >= $x1 && [$keepout yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "$name has no keep-out"
  }
}
foreach cell [$final getInsts] {
  if {[[$cell getMaster] isBlock]} {
    continue
  }
  set box [$cell getBBox]
  set cx0 [$box xMin]
  set cy0 [$box yMin]
  set cx1 [$box xMax]
  set cy1 [$box yMax]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {$cx0 < $x1 && $cx1 > $x0 && $cy0 < $y1 && $cy1 > $y0} {
      lappend problems "[$cell getName] inside the keep-out of $name"
    }
  }
}
verdict keep-outs [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : "a clear [dict get $settings MACRO_HALO_UM] um around each of [dict size $memories] macros"}]

# ----------------------------------------------------------------------------
# West group density before repair
# ----------------------------------------------------------------------------

# The band's west part, between the strips that face it
set band_y0 [$core yMin]
set band_y1 [$core yMax]
set west_x1 [expr {[$core xMin] + round($west_width * $dbu)}]
foreach {name inst} $memories {
  set box [$inst getBBox]
  if {[$box xMin] >= $west_x1} {
    continue
  }
  if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
    set band_y1 [expr {min($band_y1, [$box yMin] - $halo)}]
  } else {
    set band_y0 [expr {max($band_y0, [$box yMax] + $halo)}]
  }
}

set west_area 0.0
set group_area 0.0
set group_inside 0.0
foreach inst [$placed getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box  [$inst getBBox]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set west_area [expr {$west_area + [overlap $box [$core xMin] $band_y0 $west_x1 $band_y1]}]
  if {[regexp {^(u_search|u_window_prev|u_window_next|u_vector_select|u_stream_in_)} [$inst getName]]} {
    set group_area [expr {$group_area + $area}]
    set group_inside [expr {$group_inside + [overlap $box [$core xMin] $band_y0 $west_x1 $band_y1]}]
  }
}
set region_area [expr {double($west_x1 - [$core xMin]) * ($band_y1 - $band_y0)}]
set density [expr {$west_area / $region_area}]
verdict "west density" [expr {$density <= $west_density_limit && $band_y1 - $band_y0 > 0}] \
  [format "%.1f%% over %.0f x %.0f um, limit %.0f%%; %.0f%% of the search, window, vector select and input cells lie there" \
    [expr {100 * $density}] [expr {$west_width}] [um [expr {$band_y1 - $band_y0}]] \
    [expr {100 * $west_density_limit}] [expr {$group_area > 0 ? 100 * $group_inside / $group_area : 0}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die [$final getDieArea]
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

set problems {}
set counted 0
foreach bterm [$final getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS}} {
    continue
  }
  switch -regexp $name {
    {^s_(prev|next|bg)_}      { set expected west }
    {^m_out_}                 { set expected east }
    {^(clk_video|rst_video_n)$} { set expected southeast }
    default                   { set expected south }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend problems "$name unplaced"
    continue
  }
  set side [pin_side $bterm]
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  if {$expected eq "southeast"} {
    set ok [expr {$side eq "south" && [$box xMin] >= [$core xMax] - round(100 * $dbu)}]
  } else {
    set ok [expr {$side eq $expected}]
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    lappend problems "$name on $layer"
  }
  if {!$ok} {
    lappend problems "$name on the $side edge, expected $expected"
  }
  incr counted
}
verdict "pin sides" [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : "$counted ports on their edges"}]

# Five TopMetal1 taps a rail, three north at 1/6, 1/2, 5/6 and two south at 1/4, 3/4
set problems {}
foreach net {VDD VSS} {
  set bterm [$final findBTerm $net]
  if {$bterm eq "NULL"} {
    lappend problems "$net has no pins"
    continue
  }
  set taps {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        lappend problems "$net pin on [[$box getTechLayer] getName]"
      }
      set edge [expr {[$box yMax] == [$die yMax] ? "north" : ([$box yMin] == [$die yMin] ? "south" : "inside")}]
      lappend taps [list $edge [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / [$die dx]}]]
    }
  }
  set expected {{north 0.1667} {north 0.5} {north 0.8333} {south 0.25} {south 0.75}}
  if {[llength $taps] != 5} {
    lappend problems "$net has [llength $taps] taps"
    continue
  }
  foreach target $expected {
    set found 0
    foreach tap $taps {
      if {[lindex $tap 0] eq [lindex $target 0] && abs([lindex $tap 1] - [lindex $target 1]) < 0.03} {
        set found 1
      }
    }
    if {!$found} {
      lappend problems "$net has no tap at [lindex $target 0] [lindex $target 1]"
    }
  }
}
verdict "supply taps" [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems ", "] : "five TopMetal1 taps for VDD and for VSS"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set problems {}
lassign $routing_layers lowest highest
foreach {name wanted} [list MIN_ROUTING_LAYER $lowest MAX_ROUTING_LAYER $highest] {
  set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
  if {$value ne $wanted} {
    lappend problems "$name is $value"
  }
}
set tech [$final getTech]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
if {[$final getMaxRoutingLayer] > $highest_level} {
  lappend problems "database routes signals up to level [$final getMaxRoutingLayer]"
}
foreach net [$final getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] ni {Metal1 Metal4 Metal5 TopMetal1}} {
        lappend problems "[$net getName] strap on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
verdict "routing layers" [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lsort -unique $problems] ", "] : "signals on Metal1 to $highest, grid on Metal1, Metal5 and TopMetal1"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is traced from scan_in[i] through SCD and Q to scan_out[i], past
# any buffers placement put on the ports
proc buffer_output {iterm} {
  set inst [$iterm getInst]
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
    return [[$inst findITerm X] getNet]
  }
  return "NULL"
}

set instance_count [llength [$placed getInsts]]
set lengths {}
set chained {}
set problems {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$placed findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {$length <= $instance_count} {
    set next [lindex [lsearch -inline -all -not -exact [lmap iterm [$net getITerms] {
      expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : "NULL"}
    }] NULL] 0]
    if {$next eq ""} {
      set buffered [lindex [lsearch -inline -all -not -exact [lmap iterm [$net getITerms] { buffer_output $iterm }] NULL] 0]
      if {$buffered eq "" || $length > 0} {
        break
      }
      set net $buffered
      continue
    }
    set last [$next getInst]
    dict set chained [$last getName] $chain
    incr length
    set net [[$last findITerm Q] getNet]
  }
  set out [$placed findBTerm "scan_out\[$chain\]"]
  set reaches 0
  set probe $net
  for {set hop 0} {$hop < 4 && $probe ne "NULL"} {incr hop} {
    if {[lsearch -exact [$probe getBTerms] $out] >= 0} {
      set reaches 1
      break
    }
    set probe [lindex [lsearch -inline -all -not -exact [lmap iterm [$probe getITerms] { buffer_output $iterm }] NULL] 0]
    if {$probe eq ""} {
      break
    }
  }
  if {!$reaches} {
    lappend problems "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last ne "" && [regexp {(^|[./])stage1([$\[ ]|$)} [$last getName]]} {
    lappend problems "chain $chain ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
}

# The clock or data input of a buffer, inverter or clock gate on a clock path
proc clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Spare flip-flops stay out of the chains and have no clock
set scan_flops 0
foreach inst [$placed getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$fault eq "no_scan"} {
    regsub {^sg13g2_sdf} $master sg13g2_df master
  }
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      lappend problems "[$inst getName] is in no chain"
    }
  } elseif {[string match sg13g2_df* $master]} {
    set clock [[$inst findITerm CLK] getNet]
    set source ""
    for {set hop 0} {$hop < 4 && $clock ne "NULL"} {incr hop} {
      if {[llength [$clock getBTerms]] > 0} {
        set source [[lindex [$clock getBTerms] 0] getName]
        break
      }
      set driver [$clock getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set clock [clock_input [$driver getInst]]
    }
    if {$source ne "tck"} {
      lappend problems "[$inst getName] is not scanned and not on tck"
    }
  }
}
foreach inst [$placed getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set enable [[$inst findITerm SCE] getNet]
    for {set hop 0} {$hop < 12 && $enable ne "NULL" && [llength [$enable getBTerms]] == 0} {incr hop} {
      set driver [$enable getFirstOutput]
      set enable [expr {$driver eq "NULL" ? "NULL" : [[[$driver getInst] findITerm A] getNet]}]
    }
    if {$enable eq "NULL" || [[lindex [$enable getBTerms] 0] getName] ne "scan_en"} {
      lappend problems "clock gate [$inst getName] is not opened by scan_en"
    }
  }
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
set total    [tcl::mathop::+ {*}$lengths]
if {$longest - $shortest > 1} {
  lappend problems "chain lengths differ by [expr {$longest - $shortest}]"
}
if {$total != $scan_flops} {
  lappend problems "$total flops in chains of $scan_flops scan flops"
}
verdict "scan chains" [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : "$scan_chain_count chains of $shortest to $longest flops, $total in all"}]

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts "check_floorplan: $failures failed"
if {$failures > 0} {
  exit 1
}
