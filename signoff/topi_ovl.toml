# ----------------------------------------------------------------------------
# topi_ovl.toml
# Sign-off configuration of Topi-OVL release 1.0
# ----------------------------------------------------------------------------

include = ["signoff/topi_ovl.limits.toml", "signoff/topi_ovl_block.toml"]

[files]
synth = "build/flow/results/ihp-sg13g2/topi_ovl/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/topi_ovl/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/topi_ovl/base/6_final.gds"
