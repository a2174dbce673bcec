# ----------------------------------------------------------------------------
# topi_ovl_2_0.toml
# Sign-off configuration of Topi-OVL release 2.0
# ----------------------------------------------------------------------------

include = ["signoff/topi_ovl.limits.toml", "signoff/topi_ovl_block.toml"]
name    = "topi_ovl"

[files]
synth = "build/flow/results/ihp-sg13g2/topi_ovl/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/topi_ovl/release_2_0/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/topi_ovl/release_2_0/6_final.gds"

# Release 2.0 is placed and routed again, so only its boundary is held to
# release 1.1: the pins, their shapes, layers and order, and the outline.
# The start is release 1.1's pin view, written by scripts/pin_view.tcl.
[frozen]
start  = "signoff/topi_ovl_1_1_pins.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 replaces release 1.1 in the chip without a change to its integration"
