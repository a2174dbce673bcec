# ----------------------------------------------------------------------------
# topi_ovl_1_1.toml
# Sign-off configuration of Topi-OVL release 1.1
# ----------------------------------------------------------------------------

include = ["signoff/topi_ovl.limits.toml", "signoff/topi_ovl_block.toml"]

# Each release keeps figures of its own in runs/signoff.csv, under its name
name    = "topi_ovl_1_1"

[files]
synth = "build/flow/results/ihp-sg13g2/topi_ovl/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/topi_ovl/release_1_1/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/topi_ovl/release_1_1/6_final.gds"

# Release 1.1 changes release 1.0 in its signal metal and vias alone. The
# layers listed here must stay as they were, so they are the ones above the
# signal layers, and Metal1 to Metal5 with their vias may change.
[frozen]
start  = "build/flow/results/ihp-sg13g2/topi_ovl/base/6_final.odb"
keep   = ["base_layers", "ports", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the shift feed of the ring clock is shortened by rewiring around chain buffers, whose inputs are tied to constants"
