# ----------------------------------------------------------------------------
# metal_eco_timing.tcl
# Shift hold and skew of the rewired ring feed
# ----------------------------------------------------------------------------

# Run by metal_eco.tcl in a session of its own, on the rewired database
# before routing, at the fast corner
define_corners fast
foreach library $::env(FAST_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ECO_DATABASE)
read_sdc $::env(PROJECT_ROOT)/constraints/shift.sdc
set_propagated_clock [all_clocks]

# Every net but the bypass keeps release 1.0's extraction. The bypass has
# none and is timed as an ideal wire, which makes the ring registers as early
# as the change can make them, and so bounds the hold of their paths into
# video registers. Paths into ring registers only gain hold. The reroute of
# the wide-rule nets is not seen here, and in the trial on run 18 it made
# video sinks up to 0.02 ns later, so the stage keeps the ECO's hold margin.
read_spef $::env(ECO_SPEF)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Ring registers
# ----------------------------------------------------------------------------

# Every register clock pin behind the ring clock mux, through its tree and
# clock gates. The gates' enables end ring paths too.
set ring_pins  {}
set ring_cells {}
set queue [list [[[$block findInst u_clock_mux_ring.u_cell] findITerm X] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    dict set ring_cells [string map {\\ {}} [$inst getName]] 1
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match *lgcp* [[$inst getMaster] getName]]} {
      dict set ring_pins [string map {\\ {}} [$inst getName]/CLK] 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts "Metal ECO timing: [dict size $ring_pins] ring register clock pins"

# ----------------------------------------------------------------------------
# Hold from ring into video registers
# ----------------------------------------------------------------------------

set from [lmap name [dict keys $ring_pins] {get_pins $name}]
set listed 0
set worst ""
foreach path_end [find_timing_paths -path_delay min -from $from -group_path_count 5000 \
                    -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  if {[dict exists $ring_cells [file dirname $endpoint]]} {
    continue
  }
  set slack [get_property $path_end slack]
  if {$worst eq ""} {
    set worst $slack
  }
  puts [format "  hold %7.3f ns  %s from %s" $slack $endpoint \
    [get_full_name [get_property $path_end startpoint]]]
  if {[incr listed] == 10} {
    break
  }
}
if {$worst eq ""} {
  puts "Metal ECO timing: FAIL, no path from a ring register into a video register found"
  exit 1
}

# ----------------------------------------------------------------------------
# Skew
# ----------------------------------------------------------------------------

# Clock arrivals at nominal delay, as the clock tree check takes them
unset_timing_derate
sta::worst_slack_cmd max
set ring  {}
set video {}
foreach pin [all_registers -clock clk_video -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    continue
  }
  if {[dict exists $ring_pins [get_full_name $pin]]} {
    lappend ring $arrival
  } else {
    lappend video $arrival
  }
}
set all [concat $ring $video]
puts [format "Metal ECO timing: fast corner, ideal bypass, ring registers %.3f to %.3f ns, video sinks %.3f to %.3f ns, skew %.3f ns" \
  [tcl::mathfunc::min {*}$ring] [tcl::mathfunc::max {*}$ring] \
  [tcl::mathfunc::min {*}$video] [tcl::mathfunc::max {*}$video] \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]

if {$worst < $::env(ECO_HOLD_MARGIN)} {
  puts [format "Metal ECO timing: FAIL, hold %.3f ns from a ring register into a video register, under the %.2f ns margin" \
    $worst $::env(ECO_HOLD_MARGIN)]
  exit 1
}
puts [format "Metal ECO timing: PASS, worst hold %.3f ns from a ring register into a video register" $worst]
