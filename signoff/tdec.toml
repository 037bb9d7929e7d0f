include = "signoff/tdec.common.toml"

# DECKS
# A file that includes this one can't set these keys again, so the body of
# the configuration is an include of its own, which the tape-out
# configuration reads too.
[decks]
extra_rules = false     # run in the tape-out configuration, since they take 93 minutes on one core each
density = false         # judged in the tape-out configuration, on the filled top
