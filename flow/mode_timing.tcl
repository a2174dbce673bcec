# ----------------------------------------------------------------------------
# mode_timing.tcl
# Placed timing of one sign-off mode at the slow corner
# ----------------------------------------------------------------------------

set mode     $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc constraints/$mode.sdc

source $platform/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

puts "MODE $mode"
report_worst_slack -max -digits 3
report_tns -max -digits 3
puts "violating endpoints [sta::endpoint_violation_count max]"
check_setup -verbose

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

# One line for each of the worst endpoints, with the path's start, end, clocks,
# slack and the number of cells on it, then the ten worst paths in full
set paths [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack]
puts [format "%-9s %-6s %-10s %-10s %s" slack cells launch capture "start -> end"]
foreach path $paths {
  set cells 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr cells
    }
  }
  set clocks {}
  foreach end {startpoint_clock endpoint_clock} {
    set clock [get_property $path $end]
    lappend clocks [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
  }
  puts [format "%-9.3f %-6d %-10s %-10s %s -> %s" [get_property $path slack] $cells {*}$clocks \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout capacitance slew} -digits 3
