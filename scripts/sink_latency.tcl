# ----------------------------------------------------------------------------
# sink_latency.tcl
# Clock arrival at a register or SRAM clock pin
# ----------------------------------------------------------------------------

# Sourced by clock_tree.tcl and clock_estimate.tcl, which define fail

proc active_edge {vertex} {
  set edges [$vertex out_edge_iterator]
  set active ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q" setup}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# The clock's latest arrival at the pin's active edge in each corner, less
# the time of the source edge that launched it, as a dict of corner and
# {ns pins}, where pins is the clock path. The arrival includes the delay of
# the SDC's driving cell at the port. A pin that the clock does not reach in
# this mode gives an empty dict.
proc sink_latency {pin clock_name} {
  set clock  [sta::find_clock $clock_name]
  set vertex [lindex [$pin vertices] 0]
  set edge   [active_edge $vertex]
  set found  {}
  if {$edge eq ""} {
    return $found
  }
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (\w+)\)} [$path tag] -> corner name mark kind]} {
      continue
    }
    if {$name ne $clock_name} {
      continue
    }
    if {$kind ne "prop"} {
      fail "$clock_name is not propagated at [get_full_name $pin]"
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [expr {([$path arrival] - [$clock time $source_edge]) * 1e9}]
    if {![dict exists $found $corner] || $latency > [lindex [dict get $found $corner] 0]} {
      dict set found $corner [list $latency [$path pins]]
    }
  }
  $paths finish
  return $found
}
