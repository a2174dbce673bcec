# ----------------------------------------------------------------------------
# spare_open_input.tcl
# Database copy with one spare input left open
# ----------------------------------------------------------------------------

# ODB is read, OUT written, and PIN (instance/pin) of a spare is disconnected
read_db $::env(ODB)
set block [ord::get_db_block]

lassign [split $::env(PIN) /] name pin_name
set inst [$block findInst $name]
if {$inst eq "NULL" || ![string match spare_* $name]} {
  error "no spare $name in $::env(ODB)"
}
set iterm [$inst findITerm $pin_name]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
  error "$::env(PIN) is no connected pin"
}

# The instance and the tie net stay dont_touch, so that only the open input
# is wrong
set net [$iterm getNet]
puts "FAULT $::env(PIN) taken off [$net getName] and left open"
$inst setDoNotTouch 0
$net setDoNotTouch 0
$iterm disconnect
$inst setDoNotTouch 1
$net setDoNotTouch 1
write_db $::env(OUT)
