include = ["signoff/pantin_cgp.limits.toml", "signoff/pantin_cgp_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/pantin_cgp.v"
def = "build/flow/orfs/results/ihp-sg13g2/pantin_cgp/base/6_final.def"
gds = "build/flow/orfs/results/ihp-sg13g2/pantin_cgp/base/6_final.gds"
