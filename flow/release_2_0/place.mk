# ----------------------------------------------------------------------------
# place.mk
# Release 2.0 placement settings
# ----------------------------------------------------------------------------

# The output port buffers are fixed beside their pins at the floorplan, so
# release 1.x's step that moves them there before repair is left out
export PRE_RESIZE_TCL =
