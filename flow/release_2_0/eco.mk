# ----------------------------------------------------------------------------
# eco.mk
# Release 2.0 routed timing repair margins
# ----------------------------------------------------------------------------

# The ECO repairs on the sign-off extraction, so its margins are the slack
# that release 2.0 keeps in hand: 0.30 ns of setup, above release 1.1's
# signed-off 0.265 ns, and 0.10 ns of hold, above its 0.068 ns
RELEASE_2_0_ECO_SETUP_MARGIN = 0.30
RELEASE_2_0_ECO_HOLD_MARGIN  = 0.10

# Extracted again after its last reroute, the ECO repeats its repair until
# the final routes keep these floors, which leave 15 ps over the release's
# aims of 0.265 and 0.068 ns, or until the rounds run out
RELEASE_2_0_ECO_SETUP_FLOOR = 0.28
RELEASE_2_0_ECO_HOLD_FLOOR  = 0.083
RELEASE_2_0_ECO_ROUNDS      = 2
