# ----------------------------------------------------------------------------
# clock_tree.tcl
# clk_video insertion delay and skew at one corner
# ----------------------------------------------------------------------------

# Run in openroad by clock_tree.sh, which sets the environment

set clock_name        clk_video
set insertion_limit   3.0
set skew_limit        0.6
set sram_early_window {0.1 0.3}
set fanout_limit      64
set listed            5

set corner   $::env(CORNER)
set odb_file $::env(ODB)
set sdc_file $::env(SDC)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc fail {message} {
  puts "CLOCK TREE $::corner FAIL: $message"
  exit 1
}

proc env_value {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
  typ  {typ_1p20V_25C   typ_1p20V_25C}
}
if {![dict exists $corners $corner]} {
  fail "unknown corner $corner, expected one of [dict keys $corners]"
}
lassign [dict get $corners $corner] cell_corner sram_corner

if {![file exists $odb_file]} {
  fail "no database $odb_file"
}

# The database is opened once on its own to learn which SRAM views to read
set probe [odb::dbDatabase_create]
odb::read_db $probe $odb_file
set macro_masters {}
foreach inst [[[$probe getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
  }
}
odb::dbDatabase_destroy $probe
if {![llength $macro_masters]} {
  fail "no SRAM macro in $odb_file"
}

set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
foreach master $macro_masters {
  lappend libraries $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
foreach library $libraries {
  if {![file exists $library]} {
    fail "no Liberty $library"
  }
  read_liberty $library
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_db $odb_file
read_sdc $sdc_file

set clock [sta::find_clock $clock_name]
if {$clock eq "NULL"} {
  fail "$sdc_file creates no clock $clock_name"
}
set_propagated_clock [all_clocks]

# Latencies are taken at nominal delay. The 5% derates of the SDC belong to
# the setup and hold checks and would only widen min against max here.
unset_timing_derate

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
source [file join [file dirname [info script]] final_parasitics.tcl]
set parasitics [read_parasitics $odb_file [env_value CLOCK_TREE_ESTIMATE] $platform]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Clock gates are no sinks, the registers behind them are. The SRAMs' own
# clock pins are sinks, their BIST clock pins are not.
set srams      [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"]
set sram_pins  [get_pins -quiet -of_objects $srams -filter "lib_pin_name =~ ?_CLK"]
set sram_names [lmap pin $sram_pins {get_full_name $pin}]
set registers  {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  if {[get_full_name $pin] ni $sram_names} {
    lappend registers $pin
  }
}
set gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*"]

if {![llength $registers]} {
  fail "$clock_name reaches no register"
}
if {![llength $sram_pins]} {
  fail "no SRAM clock pin found"
}

# ----------------------------------------------------------------------------
# Latency of each sink
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] sink_latency.tcl]

sta::worst_slack_cmd max

# In shift the ring registers take clk_video through the ring clock mux
set ring_mux_output u_clock_mux_ring.u_cell/X
set ring_times {}

# all_registers ignores case analysis, so registers behind the ring clock mux
# are listed although this mode gives them clk_ring. Only the pins that
# clk_video reaches count, and every SRAM clock pin must be one of them.
set latencies {}
set drivers   {}
set levels    {}
set reached   {}
set elsewhere 0
foreach pin [concat $registers $sram_pins] {
  set result [sink_latency $pin $clock_name]
  if {![dict size $result]} {
    if {[get_full_name $pin] in $sram_names} {
      fail "$clock_name does not reach [get_full_name $pin]"
    }
    incr elsewhere
    continue
  }
  lassign [lindex [lsort -real -index 0 -decreasing [dict values $result]] 0] latency path_pins
  if {[get_full_name $pin] ni $sram_names} {
    lappend reached $pin
  }
  dict set latencies [get_full_name $pin] $latency

  set cells 0
  foreach path_pin [lrange $path_pins 0 end-1] {
    if {[get_property $path_pin direction] eq "output" || [$path_pin is_top_level_port]} {
      dict set drivers [get_full_name $path_pin] $path_pin
      if {![$path_pin is_top_level_port]} {
        incr cells
      }
    }
    if {[get_full_name $path_pin] eq $ring_mux_output} {
      lappend ring_times $latency
    }
  }
  lappend levels $cells
}
if {![llength $reached]} {
  fail "$clock_name reaches no register"
}
set registers $reached

# ----------------------------------------------------------------------------
# Tree structure
# ----------------------------------------------------------------------------

# A net that still drives more than 64 clock loads has not been through
# clock tree synthesis
set widest 0
set widest_net ""
dict for {name driver} $drivers {
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  if {$loads > $widest} {
    set widest $loads
    set widest_net [get_full_name $net]
  }
}
set tree_cells [expr {[dict size $drivers] - 1}]
set fewest_levels [tcl::mathfunc::min {*}$levels]
set most_levels   [tcl::mathfunc::max {*}$levels]

# Every net of the tree must carry parasitics
if {[string match "placement estimate*" $parasitics]} {
  set unannotated_tree 0
} else {
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set unannotated_tree 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[dict exists $drivers $name]} {
      incr unannotated_tree
      if {$unannotated_tree <= $listed} {
        puts "no parasitics on the clock net driven by $name"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set register_times [lmap pin $registers {dict get $latencies [get_full_name $pin]}]
set sram_times     [lmap name $sram_names {dict get $latencies $name}]
set all_times      [dict values $latencies]
set register_mean  [mean $register_times]
set earliest       [tcl::mathfunc::min {*}$all_times]
set latest         [tcl::mathfunc::max {*}$all_times]
set skew           [expr {$latest - $earliest}]
set sram_offsets   [lmap time $sram_times {expr {$time - $register_mean}}]

puts ""
puts [format "%-22s %s" corner "$corner (stdcell $cell_corner, SRAM $sram_corner)"]
puts [format "%-22s %s" database $odb_file]
puts [format "%-22s %s" constraints $sdc_file]
puts [format "%-22s %s" parasitics $parasitics]
puts [format "%-22s %d (%d registers, %d SRAM clock pins)" sinks [dict size $latencies] [llength $registers] [llength $sram_pins]]
puts [format "%-22s %d in the design, not counted as sinks" "clock gates" [llength $gates]]
puts [format "%-22s %d, clocked by another clock in this mode" "registers left out" $elsewhere]
puts [format "%-22s %d cells, %d to %d levels from the port" tree $tree_cells $fewest_levels $most_levels]
puts [format "%-22s %d loads on %s" "widest clock net" $widest $widest_net]
puts [format "%-22s %8.3f ns" "latency min" $earliest]
puts [format "%-22s %8.3f ns" "latency mean" [mean $all_times]]
puts [format "%-22s %8.3f ns" "latency max" $latest]
puts [format "%-22s %8.3f ns" "register mean" $register_mean]
puts [format "%-22s %8.3f ns" "skew" $skew]
if {[llength $ring_times]} {
  puts [format "%-22s %8.3f to %.3f ns, %d registers behind %s" "ring registers" \
    [tcl::mathfunc::min {*}$ring_times] [tcl::mathfunc::max {*}$ring_times] [llength $ring_times] $ring_mux_output]
}
puts [format "%-22s %8.3f to %.3f ns, mean %.3f (planned -%.1f to -%.1f)" "SRAM minus registers" \
  [tcl::mathfunc::min {*}$sram_offsets] [tcl::mathfunc::max {*}$sram_offsets] [mean $sram_offsets] \
  [lindex $sram_early_window 1] [lindex $sram_early_window 0]]

puts ""
puts "SRAM clock pins"
foreach name $sram_names time $sram_times offset $sram_offsets {
  puts [format "  %8.3f ns  %+7.3f ns  %s" $time $offset $name]
}

set ranked [lsort -real -stride 2 -index 1 $latencies]
puts ""
puts "Earliest sinks"
foreach {name time} [lrange $ranked 0 [expr {2 * $listed - 1}]] {
  puts [format "  %8.3f ns  %s" $time $name]
}
puts "Latest sinks"
foreach {time name} [lreverse [lrange $ranked end-[expr {2 * $listed - 1}] end]] {
  puts [format "  %8.3f ns  %s" $time $name]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failures {}
if {$widest > $fanout_limit || $tree_cells == 0} {
  lappend failures "no clock tree is built ($widest loads on $widest_net)"
}
if {$unannotated_tree > 0} {
  lappend failures "$unannotated_tree clock nets have no parasitics"
}
if {$latest > $insertion_limit} {
  lappend failures [format "insertion delay %.3f ns over %.1f ns" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.3f ns over %.1f ns" $skew $skew_limit]
}

set summary [format "insertion %.3f ns (at most %.1f), skew %.3f ns (at most %.1f), SRAM %+.3f ns" \
  $latest $insertion_limit $skew $skew_limit [mean $sram_offsets]]
puts ""
if {[llength $failures]} {
  fail "[join $failures {; }]; $summary"
}
if {[string match "placement estimate*" $parasitics]} {
  puts "CLOCK TREE $corner ESTIMATE: $summary"
} else {
  puts "CLOCK TREE $corner PASS: $summary"
}
