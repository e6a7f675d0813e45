# the 140 MHz grade: the shipping revision laid out again in the base's frame, with the wear
# revision's spare plan, at a core period of 7.142 ns
include $(dir $(lastword $(MAKEFILE_LIST)))wear_config.mk

export FLOW_VARIANT = grade_140
export CORE_PERIOD = 7.142

# the flops that capture a 512-word macro's read data are clocked this much after the macro
# (specification, section 140 MHz grade), by delay chains on their leaves after the tree
export SRAM_CAPTURE_SKEW = 0.75
# an SRAM clock pin may lead the registers' mean arrival by at most this much, so that the pins and the
# registers stay within the plan's skew of 0.25 ns
export SRAM_CLOCK_LEAD = 0.1
export POST_CTS_TCL = $(PROJECT_ROOT)/eco/grade_post_cts.tcl

# leaf clusters of up to eight registers within 100 um: at the base's 50 um the grade's 13,500 registers
# took about 2,800 leaf buffers, where the fanout limit of 8 needs 1,700
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 100 $(CTS_TOOL_ARGS)

# the core reset and each reset copy reach their flops through a buffer tree built before repair
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/eco/reset_tree.tcl
# half the slow library's default_max_transition of 2.507 ns, so that wire resistance and derates fit
export RESET_TREE_SLEW = 1.25

# scan stitching as in the wear revision, with no chain starting or ending on an SRAM capture register
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/eco/grade_post_global_place.tcl

# the wear revision's spare plan: its number of groups on each grid, on pitches that grow from the wear
# revision's until the grade's wider regions hold no more
export SPARE_COUNTS = wear 51 tight 130 core 13

# sign-off's slow corner is its max-RC extraction, with 1.12 times the nominal capacitance
# (runs/24_flow_signoff_gap.rst). The flow's estimates can take a scale only at both corners at once,
# and at 1.12 the hold repair at the fast corner grew from 170 to 1,060 buffers while setup repair
# stalled 0.082 ns short (runs/25_grade_power.rst), so the scale stays at 1.0 and the margin takes the gap
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/eco/grade_layer_rc.tcl
export WIRE_CAP_SCALE = 1.0

# repair aims 0.17 ns past the period, the gap between the global-route estimate and sign-off on the
# worst end of run 37 (0.168 ns)
export SETUP_SLACK_MARGIN = 0.17

# scan_en is held in func and has 30 ns in shift, so the flow's base budget of 4.0 ns, which leaves 3.1 ns
# at 7.142 ns for the tree to every SE pin, would only buy upsizing and buffers that no mode needs
export SCAN_ENABLE_DELAY = 0.0
