# ----------------------------------------------------------------------------
# clock_estimate.tcl
# clk_video arrivals, placement estimate against routed tree
# ----------------------------------------------------------------------------

# Run in openroad by clock_estimate.sh, which sets the environment

set clock_name  clk_video
set corners     {slow fast}
set limit       0.1

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set ::env(PLATFORM_DIR) $platform

proc fail {message} {
  puts "CLOCK ESTIMATE FAIL: $message"
  exit 1
}

proc env_value {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

foreach name {CLOCK_DB CLOCK_SDC CLOCK_OUT} {
  if {[env_value $name] eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(CLOCK_DB) $::env(CLOCK_SDC)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# ----------------------------------------------------------------------------
# Design and corners as the flow loads them
# ----------------------------------------------------------------------------

define_corners {*}$corners
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach cell {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty -corner slow $sram/${cell}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/${cell}_fast_1p32V_m55C.lib
}
read_db $::env(CLOCK_DB)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Arrivals are taken at nominal delay, as in the clock tree check
unset_timing_derate

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A settings file gives the placement estimate of the clock tree stage.
# Otherwise each corner reads its own SPEF of the routed database.
set settings [env_value CLOCK_PARASITICS]
if {$settings ne ""} {
  if {![file exists $settings]} {
    fail "no settings file $settings"
  }
  source $settings
  estimate_parasitics -placement
  set side      estimate
  set described "placement estimate with $settings"
} else {
  set described ""
  foreach corner $corners {
    set spef [env_value CLOCK_SPEF_[string toupper $corner]]
    if {$spef eq "" || ![file exists $spef]} {
      fail "no SPEF for the $corner corner ($spef)"
    }
    read_spef -corner $corner $spef
    append described "$corner [file tail $spef] "
  }
  set side routed
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] sink_latency.tcl]

sta::worst_slack_cmd max

set clock [sta::find_clock $clock_name]
if {$clock eq "NULL"} {
  fail "$::env(CLOCK_SDC) creates no clock $clock_name"
}

# The SRAM clock pins are kept apart from the registers
set srams     [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"]
set sram_pins [lmap pin [get_pins -quiet -of_objects $srams -filter "lib_pin_name =~ ?_CLK"] {get_full_name $pin}]
if {![llength $sram_pins]} {
  fail "no SRAM clock pin in $::env(CLOCK_DB)"
}

set table [open $::env(CLOCK_OUT) w]
set sinks 0
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set arrivals [sink_latency $pin $clock_name]
  if {![dict size $arrivals]} {
    continue
  }
  set kind [expr {[get_full_name $pin] in $sram_pins ? "sram" : "register"}]
  set row [list [get_full_name $pin] $kind]
  foreach corner $corners {
    if {![dict exists $arrivals $corner]} {
      fail "no $corner arrival at [get_full_name $pin]"
    }
    lappend row [format %.4f [lindex [dict get $arrivals $corner] 0]]
  }
  puts $table [join $row \t]
  incr sinks
}
close $table
if {$sinks == 0} {
  fail "$clock_name reaches no register"
}
puts "$side: $sinks sinks of $clock_name, $described"

set reference [env_value CLOCK_REFERENCE]
if {$reference eq ""} {
  exit
}

# ----------------------------------------------------------------------------
# Estimate against routed
# ----------------------------------------------------------------------------

proc read_table {file_name} {
  if {![file exists $file_name]} {
    fail "no arrival table $file_name"
  }
  set rows {}
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    if {[llength [split $line \t]] != 4} {
      fail "unparsed line in $file_name: $line"
    }
    lassign [split $line \t] pin kind slow fast
    dict set rows $pin [list $kind $slow $fast]
  }
  close $file
  return $rows
}

proc figures {rows kind index} {
  set values {}
  dict for {pin row} $rows {
    if {[lindex $row 0] eq $kind} {
      lappend values [lindex $row $index]
    }
  }
  if {![llength $values]} {
    fail "no $kind sink in the table"
  }
  set latest   [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  return [list $latest $earliest [expr {$latest - $earliest}] [llength $values]]
}

set estimated [read_table $::env(CLOCK_OUT)]
set routed    [read_table $reference]

# Sinks are paired by name, so a sink renamed between the two databases
# counts as one found on one side only
set unpaired 0
foreach pin [dict keys $routed] {
  if {![dict exists $estimated $pin]} {
    incr unpaired
  }
}
foreach pin [dict keys $estimated] {
  if {![dict exists $routed $pin]} {
    incr unpaired
  }
}

puts ""
puts [format "%-34s %9s %9s %11s" "slow_1p08V_125C / fast_1p32V_m40C" estimate routed difference]
set failures {}
foreach corner $corners index {1 2} {
  foreach kind {register sram} {
    set ours   [figures $estimated $kind $index]
    set theirs [figures $routed $kind $index]
    foreach label {latest earliest skew} position {0 1 2} {
      set estimate_value [lindex $ours $position]
      set routed_value   [lindex $theirs $position]
      set difference     [expr {$estimate_value - $routed_value}]
      puts [format "%-34s %9.3f %9.3f %+11.3f" "$corner $kind $label (ns)" \
        $estimate_value $routed_value $difference]
      if {$corner eq "slow" && $kind eq "register" && $label in {latest earliest} && abs($difference) > $limit} {
        lappend failures [format "%s %s arrival %+.3f ns" $corner $label $difference]
      }
    }
    puts [format "%-34s %9d %9d" "$corner $kind sinks" [lindex $ours 3] [lindex $theirs 3]]
  }

  # Sink by sink
  set differences {}
  dict for {pin row} $routed {
    if {[dict exists $estimated $pin]} {
      lappend differences [expr {[lindex [dict get $estimated $pin] $index] - [lindex $row $index]}]
    }
  }
  puts [format "%-34s mean %+.3f, from %+.3f to %+.3f ns over %d sinks" "$corner each sink" \
    [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}] \
    [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] [llength $differences]]
}
puts [format "%-34s %d" "sinks on one side only" $unpaired]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$unpaired > 0} {
  lappend failures "$unpaired sinks found on one side only"
}
puts ""
if {[llength $failures]} {
  fail "[join $failures {, }] (at most $limit)"
}
set slow_estimate [lindex [figures $estimated register 1] 0]
set slow_routed   [lindex [figures $routed register 1] 0]
puts [format "CLOCK ESTIMATE PASS: slow latest register arrival %.3f ns estimated, %.3f ns routed" \
  $slow_estimate $slow_routed]
