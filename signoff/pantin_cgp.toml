include = ["signoff/pantin_cgp.limits.toml", "signoff/pantin_cgp_common.toml", "signoff/pantin_cgp_modes.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/pantin_cgp.v"
def = "build/flow/orfs/results/ihp-sg13g2/pantin_cgp/base/6_final.def"
gds = "build/flow/orfs/results/ihp-sg13g2/pantin_cgp/base/6_final.gds"

# the scan stitching by place decides which pclk flop ends chain 7
[[crossing]]
scheme = "other"
from = ["u_apb_bridge.prdata[27]"]
to = ["scan_out"]
reason = "the last pclk flop of scan chain 7 drives scan_out[7], which the RTL ties low and no function reads; in shift mode clk and pclk run in phase"

