include = ["signoff/pantin_cgp_140.limits.toml", "signoff/pantin_cgp_common.toml"]
design = "eco/grade_140.json"

# the final layout is the flow variant grade_140_eco, after hold repair on the routed layout
# (eco/grade_140.mk); -D stage=grade_140 names the routed layout before it, whose parasitics that
# repair reads
[vars]
stage = "grade_140_eco"
# the grade's build folder; make passes its own (G140) so that a trial layout in another folder is judged
grade = "build/g140"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.142" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "7.142" }

[files]
synth = "$grade/synth/pantin_cgp.v"
def = "$grade/orfs/results/ihp-sg13g2/pantin_cgp/$stage/6_final.def"
gds = "$grade/orfs/results/ihp-sg13g2/pantin_cgp/$stage/6_final.gds"

[frozen]
start = "build/flow/orfs/results/ihp-sg13g2/pantin_cgp/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "either grade goes into the same place at the top level: the grade keeps the base's ports, pin shapes, pin order and outline"

# the scan stitching by place decides which pclk flop ends chain 7
[[crossing]]
scheme = "other"
from = ["u_apb_bridge.prdata[29]"]
to = ["scan_out"]
reason = "the last pclk flop of scan chain 7 drives scan_out[7], which the RTL ties low and no function reads; in shift mode clk and pclk run in phase"
