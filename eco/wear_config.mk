# the wear revision is laid out in the base's frame: outline, rows, pins, macros and blockages come from
# the base's routed database, and the grid is built by the same script on the same macros
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

export FLOW_VARIANT = wear
export DIE_AREA =
export CORE_AREA =
export FLOORPLAN_DEF = $(BASE_FRAME)
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/eco/floorplan.tcl

# hold repair keeps the base's margin, and the SRAM inputs get 0.1 ns more (eco/post_cts.tcl). Sign-off read
# them at +0.023 ns with the base's margin (release 1.0) and at +0.057 ns with 0.15 ns on every endpoint (fourth pass, first layout), which
# also doubled the hold buffers, mostly on scan shift and list copy paths
export POST_CTS_TCL = $(PROJECT_ROOT)/eco/post_cts.tcl
