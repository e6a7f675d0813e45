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

# spare cells for metal-only changes (specification, section Spare cells): after global placement and
# scan stitching, a group with one tie-low cell at each point of SPARE_GRIDS. Each grid gives its name,
# its pitch in um, its group's kind (SPARE_GROUP_<kind> lists master and count) and the regions that
# it covers: the registers that a pattern names, or the whole core. Groups keep SPARE_CLEARANCE um
# from the core's edge, the macros' halos and the keep-out, and stay out of the channels, where such
# an edge lies within SPARE_CHANNEL um on both sides of a group. SPARE_CENTRE's cells stand in the
# middle of their row.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/eco/post_global_place.tcl
export SPARE_GROUP_logic = sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 \
                           sg13g2_mux2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_buf_4 1 sg13g2_tiehi 1 \
                           sg13g2_antennanp 1
export SPARE_GROUP_full = $(SPARE_GROUP_logic) sg13g2_buf_2 1 sg13g2_dlygate4sd3_1 1 sg13g2_sdfrbpq_1 2
export SPARE_CENTRE = sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_mux2_1
export SPARE_TIE = sg13g2_tielo
export SPARE_TIE_PIN = L_LO
export SPARE_CLEARANCE = 10
export SPARE_CHANNEL = 40
PEAK_WIDTH = ahead_|entry_width|left_(fraction|pending|search|step)|right_search|no_width|slot_count|wide_a|width_[bc]
export SPARE_GRIDS = \
    wear 150 full {{^u_peak0\.($(PEAK_WIDTH))} {^u_peak1\.($(PEAK_WIDTH))} \
                   {^u_triangulate\.(capture_width|macro_width|request_width|point_wear|product_scaled|[a-z]+_spread)} \
                   {^u_rotate\.(active_limit|line_start|partial_w|sum_w)} {^u_regs\.wear_}} \
    tight 65 logic {{^u_peak0\.($(PEAK_WIDTH))} {^u_peak1\.($(PEAK_WIDTH))} \
                    {^u_triangulate\.(product_scaled|height_spread|interpolate_spread)}} \
    core 350 logic core
