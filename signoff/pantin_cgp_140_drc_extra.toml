# the 140 MHz grade's DRC with the deck's extra rules, which a release run of this size leaves out:
# make drc-extra-grade runs it with --only drc
include = ["signoff/pantin_cgp_140.toml"]
name = "pantin_cgp_140"

[decks]
extra_rules = true
