include = ["signoff/pantin_cgp_wear_eco1.limits.toml", "signoff/pantin_cgp_common.toml", "signoff/pantin_cgp_modes.toml"]
design = "eco/wear_eco1.json"

# the final layout is the flow variant wear_eco1, the metal-only change on the wear revision's
# final database (eco/wear_eco1.mk)
[files]
synth = "build/eco1/synth/pantin_cgp.v"
def = "build/wear/orfs/results/ihp-sg13g2/pantin_cgp/wear_eco1/6_final.def"
gds = "build/wear/orfs/results/ihp-sg13g2/pantin_cgp/wear_eco1/6_final.gds"

[frozen]
start = "build/wear/orfs/results/ihp-sg13g2/pantin_cgp/wear_eco/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change of the wear revision: the same cells in the same places, fill included, and the wear revision's ports, pin shapes, pin order and outline"

# the scan stitching by place decides which pclk flop ends chain 7
[[crossing]]
scheme = "other"
from = ["u_apb_bridge.prdata[28]"]
to = ["scan_out"]
reason = "the last pclk flop of scan chain 7 drives scan_out[7], which the RTL ties low and no function reads; in shift mode clk and pclk run in phase"
