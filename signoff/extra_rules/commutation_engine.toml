# the revision's configuration with the kit's extra DRC rules, which a release run of a
# block over 10,000 cells leaves out; run once a release with --only drc and an --out of
# its own (make drc-extra-rules)
include = "signoff/commutation_engine.toml"
name = "commutation_engine"

[decks]
extra_rules = true
