# ----------------------------------------------------------------------------
# clock_net_lengths.tcl
# Steiner against routed length of every clock net
# ----------------------------------------------------------------------------

# Run from the repository root on a routed database:
#   LENGTH_DB=6_final.odb LENGTH_OUT=build/clock_net_lengths.tsv
#   openroad -no_init -no_splash -threads 4 -exit scripts/clock_net_lengths.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

proc fail {message} {
  puts "CLOCK NET LENGTHS FAIL: $message"
  exit 1
}

foreach name {LENGTH_DB LENGTH_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file exists $::env(LENGTH_DB)]} {
  fail "no database $::env(LENGTH_DB)"
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(LENGTH_DB)
set block [ord::get_db_block]

# Clock nets
set names {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    lappend names [$net getName]
  }
}
if {![llength $names]} {
  fail "no clock net in $::env(LENGTH_DB)"
}

# Steiner length
# With 1 fF/um the estimated wire capacitance in fF is the Steiner length in um
set_wire_rc -clock  -resistance 1.0E-3 -capacitance 1.0E-3
set_wire_rc -signal -resistance 1.0E-3 -capacitance 1.0E-3
estimate_parasitics -placement
set scene [sta::find_scene [lindex [sta::scenes] 0]]

# Routed length
set report [file rootname $::env(LENGTH_OUT)]_routed.txt
report_wire_length -net $names -detailed_route -file $report
set routed {}
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {^drt: (\S+) (\S+)} $line -> name length]} {
    dict set routed $name $length
  }
}
close $file
file delete $report

# Table
set table [open $::env(LENGTH_OUT) w]
puts $table "net\trule\tdriver\tpins\tsteiner_um\trouted_um\textra_um"
# A net whose pins touch has no route of its own and is listed without one
set unrouted 0
foreach name $names {
  set net     [$block findNet $name]
  set steiner [expr {[[get_nets $name] wire_capacitance $scene max] * 1e15}]
  if {![dict exists $routed $name]} {
    puts $table [format "%s\t\t\t%d\t%.1f\tnone\tnone" $name [llength [$net getITerms]] $steiner]
    incr unrouted
    continue
  }
  set length  [dict get $routed $name]
  set rule    [$net getNonDefaultRule]
  set driver  [$net getFirstOutput]
  puts $table [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $name \
    [expr {$rule eq "NULL" ? "default" : [$rule getName]}] \
    [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}] \
    [llength [$net getITerms]] $steiner $length [expr {$length - $steiner}]]
}
close $table
puts "Clock net lengths: [llength $names] nets in $::env(LENGTH_OUT), $unrouted without a route"
