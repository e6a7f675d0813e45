# the wear revision's DRC with the deck's extra rules, which a release run of this size leaves out:
# make drc-extra runs it with --only drc
include = ["signoff/pantin_cgp_wear.toml"]
name = "pantin_cgp_wear"

[decks]
extra_rules = true
