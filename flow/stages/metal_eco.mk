# ----------------------------------------------------------------------------
# metal_eco.mk
# Release 1.1 metal-only ECO settings
# ----------------------------------------------------------------------------

# Release 1.0's final database, from the variant's own results folder
export METAL_ECO_START     = ../base/6_final.odb
export METAL_ECO_START_SDC = ../base/6_final.sdc

# Ring clock chain buffers 3 to 6 leave the shift feed. Each costs about
# 0.10 ns at the slow corner, and the ring registers arrived up to 0.55 ns
# after the video register mean in release 1.0.
export METAL_ECO_BYPASS_FIRST = 3
export METAL_ECO_BYPASS_COUNT = 4

# Layers that the ECO may draw in, as sign-off's frozen check lists them
METAL_ECO_LAYERS = Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5
