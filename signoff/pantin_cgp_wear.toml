include = ["signoff/pantin_cgp_wear.limits.toml", "signoff/pantin_cgp_common.toml", "signoff/pantin_cgp_modes.toml"]
design = "eco/wear.json"

# the final layout is the flow variant wear_eco, after hold repair on the routed layout (eco/wear.mk);
# -D stage=wear names the routed layout before it, whose parasitics that repair reads
[vars]
stage = "wear_eco"

[files]
synth = "build/wear/synth/pantin_cgp.v"
def = "build/wear/orfs/results/ihp-sg13g2/pantin_cgp/$stage/6_final.def"
gds = "build/wear/orfs/results/ihp-sg13g2/pantin_cgp/$stage/6_final.gds"

[frozen]
start = "build/flow/orfs/results/ihp-sg13g2/pantin_cgp/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top level has integrated the base: the wear revision keeps its ports, pin shapes, pin order and outline"

# the scan stitching by place decides which pclk flop ends chain 7
[[crossing]]
scheme = "other"
from = ["u_apb_bridge.prdata[28]"]
to = ["scan_out"]
reason = "the last pclk flop of scan chain 7 drives scan_out[7], which the RTL ties low and no function reads; in shift mode clk and pclk run in phase"

