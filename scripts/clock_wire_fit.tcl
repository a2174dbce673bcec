# ----------------------------------------------------------------------------
# clock_wire_fit.tcl
# Clock wire values per um of Steiner length
# ----------------------------------------------------------------------------

# Run from the repository root on a routed database and its own SPEF:
#   FIT_DB=6_final.odb FIT_SPEF=6_final.spef FIT_OUT=build/clock_wire_fit
#   openroad -no_init -no_splash -threads 4 -exit scripts/clock_wire_fit.tcl

set clock_name  clk_video
set slow_factor 1.12
set fast_scale  [expr {0.88 / 1.12}]
set probe       1.0
set shortest    100.0

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set ::env(PLATFORM_DIR) $platform

proc fail {message} {
  puts "CLOCK WIRE FIT FAIL: $message"
  exit 1
}

foreach name {FIT_DB FIT_SPEF FIT_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [list $::env(FIT_DB) $::env(FIT_SPEF)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
set out $::env(FIT_OUT)
file mkdir $out

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach cell {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty -corner slow $sram/${cell}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/${cell}_fast_1p32V_m55C.lib
}
read_db $::env(FIT_DB)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
source flow/parasitics.tcl

# Slow arrival of the clock's rising edge at a pin, in ns
proc pin_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths  [$vertex path_iterator rise max]
  set found  ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $::clock_name} {
      set found [expr {[$path arrival] * 1e9}]
      break
    }
  }
  $paths finish
  return $found
}

# The wire delay of every net on the clock path of each sink, summed over the
# sinks, so that a net counts once for each sink that it feeds
proc path_wire_delay {} {
  sta::worst_slack_cmd max
  set arrivals {}
  set total 0.0
  foreach name $::sink_names {
    set pins [dict get $::sink_paths $name]
    foreach load [lrange $pins 0 end-1] driver [lrange $pins 1 end] {
      if {![dict exists $::drivers [get_full_name $driver]]} {
        continue
      }
      foreach pin [list $load $driver] {
        if {![dict exists $arrivals [get_full_name $pin]]} {
          dict set arrivals [get_full_name $pin] [pin_arrival $pin]
        }
      }
      set total [expr {$total + [dict get $arrivals [get_full_name $load]] - [dict get $arrivals [get_full_name $driver]]}]
    }
  }
  return $total
}

# ----------------------------------------------------------------------------
# Nets of the tree
# ----------------------------------------------------------------------------

# The clock paths of the register and SRAM clock pins that clk_video reaches
# in func. The pins of a path run from the sink back to the port.
estimate_parasitics -placement
sta::worst_slack_cmd max
set sink_paths {}
set sink_names {}
set drivers    {}
set tree_nets  {}
set path_nets  {}
set net_drivers {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set paths  [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ slow \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock_name} {
      continue
    }
    set pins [lsearch -all -inline -not -exact [$path pins] NULL]
    dict set sink_paths [get_full_name $pin] $pins
    lappend sink_names [get_full_name $pin]
    foreach path_pin $pins {
      if {[$path_pin is_top_level_port]} {
        set net [get_nets -quiet [get_full_name $path_pin]]
      } elseif {[get_property $path_pin direction] eq "output"} {
        set net [get_nets -quiet -of_objects $path_pin]
      } else {
        continue
      }
      if {$net eq ""} {
        fail "no net at [get_full_name $path_pin]"
      }
      dict set drivers [get_full_name $path_pin] 1
      dict incr tree_nets [get_full_name $net]
      dict set net_drivers [get_full_name $net] $path_pin
      lappend path_nets [get_full_name $net]
    }
    break
  }
  $paths finish
}
if {![dict size $tree_nets]} {
  fail "no net of the $clock_name tree found"
}

# Level of the tree by the net's driver, as the clock trunk script names
# and builds it
proc tree_level {driver} {
  if {[$driver is_top_level_port]} {
    return port
  }
  set name [get_full_name [$driver instance]]
  foreach {pattern level} {clock_trunk_chain* chain clock_upper* upper clock_region* region
                           clock_tap* tap clock_branch* branch} {
    if {[string match $pattern $name]} {
      return $level
    }
  }
  set cell [get_property [$driver instance] ref_name]
  if {[string match *lgcp* $cell] || $cell eq "sg13g2_buf_2"} {
    return gate
  }
  return leaf
}

# ----------------------------------------------------------------------------
# Steiner length
# ----------------------------------------------------------------------------

# With 1 fF/um on clock nets the estimated wire capacitance in fF is the
# Steiner length in um
set_wire_rc -clock -resistance 1.0E-3 -capacitance 1.0E-3
estimate_parasitics -placement
set scene [sta::find_scene slow]
set block [ord::get_db_block]
set lengths {}
foreach name [dict keys $tree_nets] {
  set net    [get_nets $name]
  set length [expr {[$net wire_capacitance $scene max] * 1e15}]
  set rule   [[$block findNet $name] getNonDefaultRule]
  set kind   [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
  set pins   [llength [get_pins -quiet -of_objects $net]]
  dict set lengths $name [list $length $kind $pins [tree_level [dict get $net_drivers $name]]]
}

# ----------------------------------------------------------------------------
# Extracted resistance and capacitance
# ----------------------------------------------------------------------------

# The SPEF is read as text for the total resistance of each net, which the
# timer does not give. Capacitance includes coupling, as the timer grounds
# it, and is scaled to the slow corner as sign-off scales it.
set file [open $::env(FIT_SPEF)]
set names     {}
set extracted {}
set c_unit    ""
set r_unit    ""
set current   ""
set section   ""
while {[gets $file line] >= 0} {
  if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
    set c_unit [expr {$value * [dict get {PF 1e3 FF 1.0} $unit]}]
  } elseif {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
    set r_unit [expr {$value * [dict get {OHM 1.0 KOHM 1e3} $unit]}]
  } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
    dict set names *$index [string map {\\ {}} $name]
  } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> key total]} {
    set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
    set current ""
    if {[dict exists $tree_nets $name]} {
      set current $name
      dict set extracted $name [list [expr {$total * $c_unit * $slow_factor}] 0.0]
    }
  } elseif {$current ne ""} {
    if {[string match {\*RES*} $line]} {
      set section res
    } elseif {[string match {\*END*} $line]} {
      set current ""
    } elseif {[string match {\*CAP*} $line] || [string match {\*CONN*} $line]} {
      set section other
    } elseif {$section eq "res" && [regexp {^\d+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
      lassign [dict get $extracted $current] capacitance resistance
      dict set extracted $current [list $capacitance [expr {$resistance + $value * $r_unit}]]
    }
  }
}
close $file
if {$c_unit eq "" || $r_unit eq ""} {
  fail "no unit lines in $::env(FIT_SPEF)"
}

set table [open $out/clock_nets.tsv w]
puts $table "net\tlevel\trule\tpins\tsinks\tsteiner_um\tcap_ff\tres_ohm"
dict for {name values} $lengths {
  lassign $values length kind pins level
  if {![dict exists $extracted $name]} {
    fail "net $name of the tree has no parasitics in $::env(FIT_SPEF)"
  }
  lassign [dict get $extracted $name] capacitance resistance
  puts $table [format "%s\t%s\t%s\t%d\t%d\t%.2f\t%.3f\t%.2f" $name $level $kind $pins [dict get $tree_nets $name] \
    $length $capacitance $resistance]
}
close $table

# ----------------------------------------------------------------------------
# Totals per net group
# ----------------------------------------------------------------------------

proc totals {label filter} {
  set count 0
  lassign {0.0 0.0 0.0} length capacitance resistance
  dict for {name values} $::lengths {
    lassign $values net_length kind pins level
    if {![eval $filter]} {
      continue
    }
    lassign [dict get $::extracted $name] net_capacitance net_resistance
    incr count
    set length      [expr {$length + $net_length}]
    set capacitance [expr {$capacitance + $net_capacitance}]
    set resistance  [expr {$resistance + $net_resistance}]
  }
  if {$count == 0 || $length == 0.0} {
    puts [format "  %-34s %6d" $label 0]
    return
  }
  puts [format "  %-34s %6d %11.0f %10.4f %10.3f" $label $count $length \
    [expr {$capacitance / $length}] [expr {$resistance / $length}]]
}

puts ""
puts "$clock_name tree: [dict size $lengths] nets, [llength $sink_names] sinks"
puts "Extracted per um of Steiner length, slow corner (capacitance x $slow_factor)"
puts [format "  %-34s %6s %11s %10s %10s" nets count "steiner um" "fF/um" "ohm/um"]
totals "every net" {expr 1}
totals "wide rule" {expr {$kind ne "default"}}
totals "default rule" {expr {$kind eq "default"}}
totals "under $::shortest um" {expr {$net_length < $::shortest}}
totals "$::shortest um and more" {expr {$net_length >= $::shortest}}
foreach group {port chain upper region tap branch gate leaf} {
  totals "level $group" "expr {\$level eq \"$group\"}"
}

# ----------------------------------------------------------------------------
# Capacitance along the clock paths
# ----------------------------------------------------------------------------

# Each net counts once for every sink that it feeds, which gives every level
# of the tree the same weight on each path
set path_length 0.0
set path_capacitance 0.0
foreach name $path_nets {
  set path_length      [expr {$path_length + [lindex [dict get $lengths $name] 0]}]
  set path_capacitance [expr {$path_capacitance + [lindex [dict get $extracted $name] 0]}]
}
set capacitance [expr {$path_capacitance / $path_length}]

# ----------------------------------------------------------------------------
# Resistance from the wire delays along the clock paths
# ----------------------------------------------------------------------------

# The sum of a net's resistors counts the via stack at every pin as if it
# lay in series, so resistance is fitted on the wire delays instead. The
# estimated wire delay is linear in resistance at a fixed capacitance, so one
# estimate at the probe value gives the fit.
set_wire_rc -clock -resistance [expr {$probe * 1e-3}] -capacitance [expr {$capacitance * 1e-3}]
set_wire_rc -corner fast -clock -resistance [expr {$probe * 1e-3}] \
  -capacitance [expr {$capacitance * 1e-3 * $fast_scale}]
estimate_parasitics -placement
set estimated_delay [path_wire_delay]

# The SPEF is read for the slow corner at sign-off's capacitance
set spef_file [open $::env(FIT_SPEF)]
set spef_text [read $spef_file]
close $spef_file
if {![regsub -line {^\*C_UNIT\s+1\s+PF$} $spef_text "*C_UNIT $slow_factor PF" spef_text]} {
  fail "unexpected capacitance unit in $::env(FIT_SPEF)"
}
set spef_file [open $out/routed_slow.spef w]
puts -nonewline $spef_file $spef_text
close $spef_file
unset spef_text
read_spef -corner slow $out/routed_slow.spef
file delete $out/routed_slow.spef
set routed_delay [path_wire_delay]
set resistance [expr {$probe * $routed_delay / $estimated_delay}]

set sinks [llength $sink_names]
puts ""
puts "Along the clock paths of $sinks sinks, slow corner"
puts [format "  %-34s %10.1f um" "Steiner length a path, mean" [expr {$path_length / $sinks}]]
puts [format "  %-34s %10.4f fF/um" "capacitance" $capacitance]
puts [format "  %-34s %10.4f ns" "wire delay a path, routed" [expr {$routed_delay / $sinks}]]
puts [format "  %-34s %10.4f ns at %.2f ohm/um" "wire delay a path, estimated" [expr {$estimated_delay / $sinks}] $probe]
puts [format "  %-34s %10.4f ohm/um" "resistance" $resistance]

puts ""
puts [format "set_wire_rc -clock -resistance %.3E -capacitance %.3E" [expr {$resistance * 1e-3}] [expr {$capacitance * 1e-3}]]
puts [format "set_wire_rc -corner fast -clock -resistance %.3E -capacitance %.3E" [expr {$resistance * 1e-3}] \
  [expr {$capacitance * 1e-3 * $fast_scale}]]
