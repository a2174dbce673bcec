# ----------------------------------------------------------------------------
# spare_kinds.tcl
# Cells of each kind of spare group
# ----------------------------------------------------------------------------

# Three kinds of group take turns on the grid: the small logic gates, the
# inverters and buffers at two drives, and the mux, the exclusive gates and
# a reset flip-flop. Each group starts with its tie cells. The flip-flop is
# the design's own before the scan swap, because a register added by a metal
# change cannot join a scan chain, and scan stitching takes every scan
# flip-flop it finds.
set spare_kinds {
  logic {sg13g2_tielo sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1}
  drive {sg13g2_tielo sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_2 sg13g2_buf_8}
  state {sg13g2_tielo sg13g2_tiehi sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_dfrbpq_1}
}
