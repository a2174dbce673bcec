# ----------------------------------------------------------------------------
# scan_replace.tcl
# Scan flip-flops for every video and ring register
# ----------------------------------------------------------------------------

# The scan twins have more pins than the plain flops, so odb cannot swap the
# master in place. Each register is rebuilt under its own name, ahead of the
# power grid and of placement. The chains are stitched after global placement.

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set scan_masters {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# ----------------------------------------------------------------------------
# Registers to scan
# ----------------------------------------------------------------------------

# Every register on a rising edge of clk_video or clk_ring, the ring registers
# through the clock mux. The TAP registers on tck stay out of the chains, and
# the SRAMs count as registers here but are tested by the memory BIST.
set registers [all_registers -cells -edge_triggered -rise_clock [get_clocks {clk_video clk_ring}]]
set falling   [all_registers -cells -edge_triggered -fall_clock [get_clocks {clk_video clk_ring}]]
if {[llength $falling] > 0} {
  error "[llength $falling] video or ring registers use the falling edge and cannot join a chain"
}

set swapped 0
foreach cell $registers {
  set inst   [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match sg13g2_sdf* $master]} {
    [$inst findITerm SCE] connect $scan_en
    continue
  }
  if {![dict exists $scan_masters $master]} {
    error "register [$inst getName] is a $master, which has no scan twin"
  }
  set name        [$inst getName]
  set connections [lmap iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    list [[$iterm getMTerm] getName] [$iterm getNet]
  }]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $master]] $name]
  foreach connection $connections {
    [$inst findITerm [lindex $connection 0]] connect [lindex $connection 1]
  }
  [$inst findITerm SCE] connect $scan_en
  incr swapped
}

puts "Swapped $swapped video and ring registers for scan flip-flops."

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Every gate must open while the chains shift
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$inst findITerm SCE] getNet] ne $scan_en} {
    error "clock gate [$inst getName] has its test enable off scan_en"
  }
}
