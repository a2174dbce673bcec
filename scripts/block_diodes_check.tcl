# ----------------------------------------------------------------------------
# block_diodes_check.tcl
# SRAM antenna diodes in the final database
# ----------------------------------------------------------------------------

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PROJECT_ROOT)/flow/block_diodes.tcl
set block [ord::get_db_block]

# Fault case: the diodes of the first SRAM pin's net taken away
if {[info exists ::env(BLOCK_DIODE_FAULT)]} {
  set net [[lindex [block_diode_pins $block] 0] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::block_diode_master} {
      puts "Fault case: [[$iterm getInst] getName] removed from [$net getName]"
      odb::dbInst_destroy [$iterm getInst]
    }
  }
}

set pins [llength [block_diode_pins $block]]
if {$pins == 0} {
  puts "FAIL block-diodes: no SRAM pins found"
  exit 1
}
if {[report_block_diodes $block]} {
  puts "FAIL block-diodes"
  exit 1
}
puts "PASS block-diodes: $pins pins"
