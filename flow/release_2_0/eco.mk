# ----------------------------------------------------------------------------
# eco.mk
# Release 2.0 routed timing repair margins
# ----------------------------------------------------------------------------

# The ECO repairs on the sign-off extraction, so its margins are the slack
# that release 2.0 keeps in hand: 0.30 ns of setup, above release 1.1's
# signed-off 0.265 ns, and 0.10 ns of hold, above its 0.068 ns
RELEASE_2_0_ECO_SETUP_MARGIN = 0.30
RELEASE_2_0_ECO_HOLD_MARGIN  = 0.10
