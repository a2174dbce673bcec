# ----------------------------------------------------------------------------
# handoff.tcl
# Hand-off views of one corner
# ----------------------------------------------------------------------------

set corner   $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set rules    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set out      $::env(HANDOFF_DIR)

# The kit's extraction rules are nominal. As in sign-off, the slow and fast
# views scale capacitance by 1.12 and 0.88, about the spread of the kit's max
# and min rule sets, and keep resistance nominal. The SRAMs have no fast view
# at -40 C, so the one at -55 C stands in.
switch $corner {
  slow    { set cells slow_1p08V_125C; set memories slow_1p08V_125C; set rc_scale 1.12 }
  typ     { set cells typ_1p20V_25C;   set memories typ_1p20V_25C;   set rc_scale 1.00 }
  fast    { set cells fast_1p32V_m40C; set memories fast_1p32V_m55C; set rc_scale 0.88 }
  default { puts "FAIL handoff: no corner $corner"; exit 1 }
}

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Libraries of this corner
# ----------------------------------------------------------------------------

# One corner a session, because with several loaded the fast model takes
# the slow clock-to-output and hides hold at the chip
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macros} {
    lappend macros [$master getName]
  }
}
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach macro $macros {
  read_liberty $srams/${macro}_$memories.lib
}

set loaded [lmap library [get_libs *] {get_name $library}]
puts "Libraries: $loaded"
foreach name $loaded {
  if {![string match *_$cells $name] && ![string match *_$memories $name]} {
    puts "FAIL handoff: library $name is not of the $corner corner"
    exit 1
  }
}
foreach macro $macros {
  if {[llength [get_lib_cells -quiet */$macro]] != 1} {
    puts "FAIL handoff: $macro has no single Liberty view at the $corner corner"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $out/topi_ovl.lef

  # Fill cells are left out. The antenna diodes stay, because the SPEF
  # names their pins and the chip's LVS needs them.
  set fillers {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] eq "CORE_SPACER"} {
        lappend fillers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $fillers $out/topi_ovl.v
}

# ----------------------------------------------------------------------------
# Abstract check
# ----------------------------------------------------------------------------

# Supply taps, obstructions and pin sides, read back from the written LEF
if {$corner eq "typ"} {
  set handle [open $out/topi_ovl.lef]
  set text [read $handle]
  close $handle

  regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height
  set pins {}
  set obstructions {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
      set section pin
      dict set pins $name {SIGNAL {}}
    } elseif {[regexp {^\s*OBS\M} $line]} {
      set section obs
    } elseif {[regexp {^\s*END (\S+)} $line -> ended] && $section eq "pin" && $ended eq $name} {
      set section ""
    } elseif {[regexp {^\s*USE (\w+)} $line -> use] && $section eq "pin"} {
      dict set pins $name [list $use [lindex [dict get $pins $name] 1]]
    } elseif {[regexp {^\s*LAYER (\S+)} $line -> layer]} {
      continue
    } elseif {[regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      if {$section eq "pin"} {
        lassign [dict get $pins $name] use shapes
        dict set pins $name [list $use [concat $shapes [list [list $layer $x0 $y0 $x1 $y1]]]]
      } elseif {$section eq "obs"} {
        dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
      }
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
      set section ""
    }
  }

  set failures {}
  set epsilon 0.001

  # Five TopMetal1 taps a rail. Each pad sits on the strap of its net nearest
  # to its point, and the straps of one net are 100 um apart.
  set tap_points {north {0.1666667 0.5 0.8333333} south {0.25 0.75}}
  foreach {rail use} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $rail]} {
      lappend failures "$rail has no pin"
      continue
    }
    lassign [dict get $pins $rail] found shapes
    if {$found ne $use} {
      lappend failures "$rail is USE $found"
    }
    set edges {north {} south {}}
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ne "TopMetal1"} {
        lappend failures "$rail has a shape on $layer"
      } elseif {abs($y1 - $height) < $epsilon} {
        dict lappend edges north [expr {($x0 + $x1) / 2.0}]
      } elseif {abs($y0) < $epsilon} {
        dict lappend edges south [expr {($x0 + $x1) / 2.0}]
      } else {
        lappend failures "$rail has a shape off the north and south edges at $x0 $y0"
      }
    }
    dict for {edge fractions} $tap_points {
      set centres [lsort -real [dict get $edges $edge]]
      if {[llength $centres] != [llength $fractions]} {
        lappend failures "$rail has [llength $centres] taps on the $edge edge, not [llength $fractions]"
        continue
      }
      foreach centre $centres fraction $fractions {
        set offset [expr {abs($centre - $fraction * $width)}]
        if {$offset > 50.0} {
          lappend failures [format "%s tap at %.2f um on the %s edge is %.1f um from %.3f of the width" \
                              $rail $centre $edge $offset $fraction]
        }
      }
    }
    puts "Supply $rail: [llength $shapes] TopMetal1 taps, north [lsort -real [dict get $edges north]], south [lsort -real [dict get $edges south]]"
  }

  # Whole-block obstructions on the block's own layers, none on the chip's
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set covered 0
    if {[dict exists $obstructions $layer]} {
      foreach rect [dict get $obstructions $layer] {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= $epsilon && $y0 <= $epsilon && $x1 >= $width - $epsilon && $y1 >= $height - $epsilon} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      lappend failures "no obstruction over the whole block on $layer"
    }
  }
  foreach layer {TopVia2 TopMetal2} {
    if {[dict exists $obstructions $layer]} {
      lappend failures "obstruction on $layer, which belongs to the chip"
    }
  }
  puts "Obstructions: [dict keys $obstructions]"

  # Signal pins on the edges of the floorplan, clk_video in the east tenth
  # of the south edge
  set sides {
    {s_prev_* s_next_* s_bg_*}  west
    {m_out_*}                   east
    {clk_video}                 south-east
    {clk_ring rst_ring_n ring_* tck trst_n tms tdi tdo tdo_en
     test_mode scan_en scan_in* scan_out* rst_video_n}   south
  }
  set counts {west 0 east 0 south 0}
  foreach name [dict keys $pins] {
    lassign [dict get $pins $name] use shapes
    if {$use in {POWER GROUND}} continue
    set side ""
    foreach {patterns expected} $sides {
      foreach pattern $patterns {
        if {$side eq "" && [string match $pattern $name]} {
          set side $expected
        }
      }
    }
    if {$side eq ""} {
      lappend failures "$name has no side in the floorplan"
      continue
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        lappend failures "$name has a shape on $layer"
      }
      switch $side {
        west       { set placed [expr {$x0 < $epsilon}] }
        east       { set placed [expr {$x1 > $width - $epsilon}] }
        south      { set placed [expr {$y0 < $epsilon}] }
        south-east { set placed [expr {$y0 < $epsilon && $x0 > 0.9 * $width}] }
      }
      if {!$placed} {
        lappend failures "$name at $x0 $y0 is not on the $side edge"
      }
    }
    dict incr counts [lindex [split $side -] 0]
  }

  # Pin counts of the floorplan
  foreach {side expected} {west 192 east 64 south 62} {
    if {[dict get $counts $side] != $expected} {
      lappend failures "[dict get $counts $side] signal pins on the $side edge, not $expected"
    }
  }
  puts "Signal pins: $counts"

  foreach failure $failures {
    puts "FAIL abstract: $failure"
  }
  if {[llength $failures]} {
    exit 1
  }
  puts "PASS abstract: supply taps, obstructions and pin sides"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
adjust_rc -res_factor 1.0 -cc_factor $rc_scale -gndc_factor $rc_scale
set spef $out/topi_ovl_$corner.spef
write_spef $spef.dated

# write_spef stamps the time of writing into *DATE, so the line is set to the
# epoch, as the GDS dates are, and two hand-offs of one database are equal
set written [open $spef.dated]
set fixed   [open $spef w]
fconfigure $written -translation binary
fconfigure $fixed -translation binary
set dated 0
while {!$dated && [gets $written line] >= 0} {
  if {[string match {\*DATE *} $line]} {
    set line {*DATE "00:00:00 Thursday January 1, 1970"}
    set dated 1
  }
  puts $fixed $line
}
fcopy $written $fixed
close $written
close $fixed
file delete $spef.dated
if {!$dated} {
  puts "FAIL handoff: no *DATE line in $spef"
  exit 1
}

# The timer sees the extraction only through a SPEF
read_spef $spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The model includes the tree's insertion delay, not a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name topi_ovl_$corner $out/topi_ovl_$corner.lib
