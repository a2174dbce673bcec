# ----------------------------------------------------------------------------
# metal_eco_opens.tcl
# Routed nets whose extraction misses a pin
# ----------------------------------------------------------------------------

# Run by metal_eco.tcl in a session of its own. A net that the router left
# in pieces is extracted only up to the pins that its wire reaches, and the
# timer reports its driver as partly annotated. A driver with no load, such
# as an unused SRAM output, has no wire and is left out.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ECO_DATABASE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
set spef [file rootname $::env(ECO_OPEN_LIST)].spef
write_spef $spef
read_spef $spef

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
puts $report

set open {}
foreach line [split $report "\n"] {
  set name [lindex [string trim $line] 0]
  if {$name eq "" || [string match Found* $line]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    dict set open [get_full_name $net] 1
  }
}
set file [open $::env(ECO_OPEN_LIST) w]
puts $file [join [dict keys $open] "\n"]
close $file
puts "Metal ECO opens: [dict size $open] nets"
