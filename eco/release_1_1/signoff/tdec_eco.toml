include = "signoff/tdec_eco.common.toml"

# DECKS
# As in the top's sign-off configuration: the kit's extra rules and the
# density rules are judged in the tape-out configuration of release 1.1, on
# the same filled GDS.
[decks]
extra_rules = false
density = false
