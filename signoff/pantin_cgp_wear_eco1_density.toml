# the change's DRC with the deck's density rules, which a block without fill cannot meet alone:
# make density runs it with --only drc, for the record of how the chip meets them
include = ["signoff/pantin_cgp_wear_eco1.toml"]
name = "pantin_cgp_wear_eco1"

[decks]
density = true
extra_rules = false
