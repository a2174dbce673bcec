# ----------------------------------------------------------------------------
# place_repair.tcl
# Setup repair on the placed design before legalization
# ----------------------------------------------------------------------------

# The flow repairs no setup timing before the clock tree, and with the
# synthesis buffers removed the placed timing would read several ns short.
# One pass here sizes and buffers the worst paths, so that the placed timing
# shows what the RTL must fix. Sizing is not held to the cell footprint as the
# platform sets it, because IHP drive strengths all differ in width.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
