# ----------------------------------------------------------------------------
# topi_ovl.toml
# Sign-off configuration of Topi-OVL release 1.0
# ----------------------------------------------------------------------------

include = ["signoff/topi_ovl.limits.toml", "signoff/topi_ovl_block.toml"]

# Each release keeps figures of its own in runs/signoff.csv, under its name
name    = "topi_ovl_1_0"

[files]
synth = "build/flow/results/ihp-sg13g2/topi_ovl/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/topi_ovl/base/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/topi_ovl/base/6_final.gds"
