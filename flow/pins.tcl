# ----------------------------------------------------------------------------
# pins.tcl
# Port positions on the die edges
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set sram_1p [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set sram_2p [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set bank_width   [expr {[$sram_1p getWidth] / double($dbu)}]
set bank_height  [expr {[$sram_1p getHeight] / double($dbu)}]
set accum_height [expr {[$sram_2p getHeight] / double($dbu)}]

# Middle band between the strips, as macro_place.tcl builds them
set band_y0      [expr {$core_y0 + 2 * $bank_height + $::env(MACRO_CHANNEL_UM) + $::env(MACRO_HALO_UM)}]
set band_y1      [expr {$core_y1 - 2 * $bank_height - $::env(MACRO_CHANNEL_UM) - $::env(MACRO_HALO_UM)}]
set east_band_y0 [expr {$core_y0 + $bank_height + $accum_height + $::env(MACRO_CHANNEL_UM) + $::env(MACRO_HALO_UM)}]

# South-west pocket, west of block bank 6
set pocket_x1 [expr {$core_x1 - $::env(CLOCK_POCKET_UM) - 2 * $bank_width - $::env(MACRO_GAP_UM) - $::env(MACRO_HALO_UM)}]

# Spreads the ports evenly along an edge segment, each on a routing track of
# its layer and with its 1 um long shape inside the die
proc spread_pins {ports edge from to} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set step  [expr {($to - $from) / double(max([llength $ports], 2) - 1)}]
  foreach port $ports {
    switch $edge {
      west {
        set layer Metal3
        set location [list [expr {[$die xMin] / double($dbu) + 0.5}] [expr {round($from / 0.42) * 0.42}]]
        set size {1.0 0.2}
      }
      east {
        set layer Metal3
        set location [list [expr {[$die xMax] / double($dbu) - 0.5}] [expr {round($from / 0.42) * 0.42}]]
        set size {1.0 0.2}
      }
      south {
        set layer Metal2
        set location [list [expr {round($from / 0.48) * 0.48}] [expr {[$die yMin] / double($dbu) + 0.5}]]
        set size {0.2 1.0}
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    set from [expr {$from + $step}]
  }
}

proc stream_ports {prefix} {
  set ports {}
  for {set bit 59} {$bit >= 0} {incr bit -1} {
    lappend ports "${prefix}_tdata\[$bit\]"
  }
  return [concat $ports [list ${prefix}_tvalid ${prefix}_tlast ${prefix}_tuser ${prefix}_tready]]
}

proc bus_ports {name width} {
  set ports {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
  return $ports
}

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# Source and background streams, south to north, within the band so that they
# land next to the input buffers and windows
set west_ports [concat [stream_ports s_bg] [stream_ports s_next] [stream_ports s_prev]]
spread_pins $west_ports west [expr {$band_y0 + 10}] [expr {$band_y1 - 10}]

# ----------------------------------------------------------------------------
# East edge
# ----------------------------------------------------------------------------

spread_pins [stream_ports m_out] east [expr {$east_band_y0 + 10}] [expr {$band_y1 - 10}]

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# Ring, test access and scan ports in the south-west pocket
set ring_ports [concat clk_ring rst_ring_n [bus_ports ring_in_data 16] ring_in_valid \
                       [bus_ports ring_out_data 16] ring_out_valid]
set tap_ports  {tck trst_n tms tdi tdo tdo_en}
set scan_ports [concat test_mode scan_en [bus_ports scan_in 8] [bus_ports scan_out 8]]
spread_pins [concat $ring_ports $tap_ports $scan_ports] south [expr {$core_x0 + 20}] [expr {$pocket_x1 - 20}]

# Video clock and reset at the south-east corner, next to the clock generator
spread_pins {rst_video_n clk_video} south [expr {$core_x1 - 40}] [expr {$core_x1 - 20}]
