# the wear revision: the frozen base's sources with eco/wear.patch (RTL) and eco/wear_test.patch (model
# and testbench) applied, synthesized, and laid out in the frame of the base's routed database
WEAR          := build/wear
WEAR_SRC      := $(WEAR)/src
WEAR_STAMPS   := $(WEAR)/stamps
WEAR_NETLIST  := $(WEAR)/synth/pantin_cgp.v
WEAR_RTL       = $(sort $(wildcard $(WEAR_SRC)/rtl/*.sv))
WEAR_WORK     := $(abspath $(WEAR))/orfs
WEAR_RESULTS  := $(WEAR_WORK)/results/ihp-sg13g2/pantin_cgp/wear
WEAR_LOGS     := $(WEAR_WORK)/logs/ihp-sg13g2/pantin_cgp/wear
WEAR_FRAME    := $(abspath $(WEAR))/base_frame.def
WEAR_ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath eco/wear_config.mk) \
                 WORK_HOME=$(WEAR_WORK) OUTLINE=$(abspath flow/outline.mk) BASE_FRAME=$(WEAR_FRAME) \
                 NUM_CORES=$(NUM_CORES) $(FLOW_TOOL_VARS)
WEAR_ROUTED_GDS := $(WEAR_RESULTS)/6_final.gds
WEAR_ECO_RESULTS := $(WEAR_WORK)/results/ihp-sg13g2/pantin_cgp/wear_eco
WEAR_FINAL_DEF := $(WEAR_ECO_RESULTS)/6_final.def
WEAR_FINAL_GDS := $(WEAR_ECO_RESULTS)/6_final.gds
WEAR_CONFIG   ?= signoff/pantin_cgp_wear.toml
WEAR_CTS_FILES := eco/wear_config.mk eco/post_cts.tcl
WEAR_SIGNOFF_OUT ?= build/so_wear

.PHONY: wear-src wear-synth wear-cells wear-utilization wear-floorplan wear-place wear-cts wear-route wear-finish \
        wear-bench wear-function wear-early wear-match wear-signoff wear-picture wear-layout-growth

# sources: a copy of the base's RTL, model and testbench with the patch applied, and its own cases
$(WEAR_STAMPS)/src.sum: FORCE
	@mkdir -p $(WEAR_STAMPS)
	$(call stamp,eco/wear.patch eco/wear_test.patch eco/wear_cases.py $(RTL) $(wildcard model/*.py) $(filter-out %/__pycache__,$(wildcard tb/*)))

wear-src: $(WEAR_SRC)/.patched
$(WEAR_SRC)/.patched: $(WEAR_STAMPS)/src.sum
	rm -rf $(WEAR_SRC)
	mkdir -p $(WEAR_SRC)/tests
	cp -r rtl model tb $(WEAR_SRC)/
	patch -s --no-backup-if-mismatch -p1 -d $(WEAR_SRC) < eco/wear.patch
	patch -s --no-backup-if-mismatch -p1 -d $(WEAR_SRC) < eco/wear_test.patch
	cp eco/wear_cases.py $(WEAR_SRC)/tb/
	cd $(WEAR_SRC) && $(PYTHON) tb/gen_cases.py > gen_cases.log
	cd $(WEAR_SRC) && $(PYTHON) tb/wear_cases.py > wear_cases.log
	cd $(WEAR_SRC) && $(PYTHON) tb/pair_cases.py > pair_cases.log
	touch $@

# the patched tb/run.sh runs the revision's runs, and held_pause and pair_order only when named
wear-bench: $(WEAR_SRC)/.patched
	cd $(WEAR_SRC) && sh tb/run.sh
	cd $(WEAR_SRC) && sh tb/run.sh held_pause pair_order

# synthesis, with the base's script and settings
wear-synth: $(WEAR_NETLIST)
$(WEAR_NETLIST): $(WEAR_SRC)/.patched
	@mkdir -p $(@D)
	$(SYNTHESIZE) $(@D) $(WEAR_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(@D)/synth.log

# size against the plan, and utilization in the frozen outline counted as for the base (at most 55%)
wear-cells: $(WEAR_NETLIST)
	@$(PYTHON) scripts/count_cells.py $(WEAR_NETLIST) --target 33500

wear-utilization: $(WEAR_NETLIST)
	$(PYTHON) scripts/check_utilization.py --netlist $(WEAR_NETLIST) --liberty $(SLOW_LIB) \
	    --lef $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef) --outline flow/outline.mk --limit 55

# the frame: the base's routed database without its cells and signal wires
$(WEAR_FRAME): $(BUILD)/routed.def eco/base_frame.tcl
	@mkdir -p $(@D)
	ODB=$(RESULTS)/5_route.odb DEF=$@ $(LAYOUT_TOOL) eco/base_frame.tcl > $(WEAR)/base_frame.log 2>&1 \
	    || (tail -20 $(WEAR)/base_frame.log; exit 1)

$(WEAR_STAMPS)/floorplan.sum: $(WEAR_NETLIST) $(WEAR_FRAME) FORCE
	@mkdir -p $(WEAR_STAMPS)
	$(call stamp,$(WEAR_NETLIST) $(WEAR_FRAME) $(FLOW_FILES) eco/wear_config.mk eco/floorplan.tcl \
	    eco/post_global_place.tcl eco/spares.tcl)

wear-floorplan: $(WEAR)/floorplan.def
$(WEAR)/floorplan.def: $(WEAR_STAMPS)/floorplan.sum
	rm -rf $(WEAR_WORK) $(WEAR_STAMPS)/cts.sum $(WEAR_STAMPS)/route.sum
	mkdir -p $(WEAR_RESULTS)
	cp $(WEAR_NETLIST) $(WEAR_RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(WEAR_RESULTS)/1_2_yosys.sdc
	$(WEAR_ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	    do-2_floorplan do-2_floorplan.sdc
	ODB=$(WEAR_RESULTS)/2_floorplan.odb DEF=$@ $(LAYOUT_TOOL) flow/export.tcl

wear-place: $(WEAR)/placed.def
$(WEAR)/placed.def: $(WEAR)/floorplan.def
	$(WEAR_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	ODB=$(WEAR_RESULTS)/3_3_place_gp.odb DEF=$(WEAR)/global_place.def VERILOG=$(WEAR)/global_place.v \
	    $(LAYOUT_TOOL) flow/export.tcl
	ODB=$(WEAR_RESULTS)/3_3_place_gp.odb SDC=$(WEAR_RESULTS)/2_floorplan.sdc REPORT=$(WEAR)/global_place.rpt \
	    LOGS="$(WEAR_LOGS)/1_synth.log $(WEAR_LOGS)/3_3_place_gp.log" $(LAYOUT_TOOL) flow/checks.tcl
	$(WEAR_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	cp $(WEAR_RESULTS)/3_6_place_repair_timing.odb $(WEAR_RESULTS)/3_place.odb
	ODB=$(WEAR_RESULTS)/3_6_place_repair_timing.odb DEF=$@ VERILOG=$(WEAR)/placed.v $(LAYOUT_TOOL) flow/export.tcl
	ODB=$(WEAR_RESULTS)/3_6_place_repair_timing.odb SDC=$(WEAR_RESULTS)/3_place.sdc REPORT=$(WEAR)/placed.rpt \
	    LOGS="$(WEAR_LOGS)/3_4_place_resized.log $(WEAR_LOGS)/3_6_place_repair_timing.log" LEGAL=1 \
	    $(LAYOUT_TOOL) flow/checks.tcl

$(WEAR_STAMPS)/cts.sum: $(WEAR)/placed.def FORCE
	@mkdir -p $(WEAR_STAMPS)
	$(call stamp,$(WEAR)/placed.def $(CTS_FILES) $(WEAR_CTS_FILES))

wear-cts: $(WEAR)/cts.def
$(WEAR)/cts.def: $(WEAR_STAMPS)/cts.sum
	$(WEAR_ORFS) do-4_1_cts do-4_cts
	ODB=$(WEAR_RESULTS)/4_cts.odb DEF=$@ VERILOG=$(WEAR)/cts.v $(LAYOUT_TOOL) flow/export.tcl

$(WEAR_STAMPS)/route.sum: $(WEAR)/cts.def FORCE
	@mkdir -p $(WEAR_STAMPS)
	$(call stamp,$(WEAR)/cts.def $(ROUTE_FILES))

wear-route: $(WEAR)/routed.def
$(WEAR)/routed.def: $(WEAR_STAMPS)/route.sum
	$(WEAR_ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	ODB=$(WEAR_RESULTS)/5_route.odb DEF=$@ $(LAYOUT_TOOL) flow/export.tcl

$(WEAR_ROUTED_GDS): $(WEAR)/routed.def
	$(WEAR_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(WEAR_ORFS) do-gds

# hold repair on the routed layout, timed with the parasitics that sign-off extracts from it, as the
# flow variant wear_eco, which then gives the final database, netlist, parasitics and GDS. Every end
# under WEAR_ECO_HOLD_MARGIN at the fast corner is mended: 11 ps above the release bar of 0.074 ns, for
# the new buffers' wires.
WEAR_PRE_ECO  := $(WEAR)/so_pre_eco
WEAR_ECO_HOLD_MARGIN := 0.085
WEAR_FILL_CELLS := $(shell sed -n 's/^export FILL_CELLS = //p' flow/route.mk)

$(WEAR_STAMPS)/eco.sum: $(WEAR_ROUTED_GDS) FORCE
	@mkdir -p $(WEAR_STAMPS)
	$(call stamp,$(WEAR)/routed.def eco/hold_eco.tcl eco/wear.mk)

$(WEAR)/pre_eco.parasitics: $(WEAR_STAMPS)/eco.sum
	signoff run $(WEAR_CONFIG) -D stage=wear --only parasitics -j $(NUM_CORES) --out $(WEAR_PRE_ECO) \
	    > $(WEAR)/pre_eco.log 2>&1 || (tail -20 $(WEAR)/pre_eco.log; exit 1)
	touch $@

$(WEAR_ECO_RESULTS)/6_1_fill.odb: $(WEAR)/pre_eco.parasitics
	@mkdir -p $(@D) $(WEAR)/eco
	ODB=$(WEAR_RESULTS)/6_final.odb SDC=$(SYNTH_SDC) SLOW_SPEF=$(WEAR_PRE_ECO)/parasitics/slow_1p08V_125C.spef \
	    FAST_SPEF=$(WEAR_PRE_ECO)/parasitics/fast_1p32V_m40C.spef ECO_HOLD_MARGIN=$(WEAR_ECO_HOLD_MARGIN) ECO_REPAIR_ARGS="$(PNR_ECO_REPAIR_ARGS)" \
	    FLOW_SCRIPTS=$(abspath flow) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 REPORT_DIR=$(WEAR)/eco \
	    FILL_CELLS="$(WEAR_FILL_CELLS)" OUT=$@ $(LAYOUT_TOOL) eco/hold_eco.tcl > $(WEAR)/eco/hold_eco.log 2>&1 \
	    || (tail -20 $(WEAR)/eco/hold_eco.log; exit 1)
	cp $(WEAR_RESULTS)/6_1_fill.sdc $(WEAR_ECO_RESULTS)/6_1_fill.sdc
	cp $(WEAR_RESULTS)/6_final.sdc $(WEAR_ECO_RESULTS)/6_final.sdc

wear-finish: $(WEAR_FINAL_GDS)
$(WEAR_FINAL_GDS): $(WEAR_ECO_RESULTS)/6_1_fill.odb
	$(WEAR_ORFS) FLOW_VARIANT=wear_eco do-6_report
	$(WEAR_ORFS) FLOW_VARIANT=wear_eco do-gds
	ODB=$(WEAR_ECO_RESULTS)/6_final.odb DEF=$(WEAR)/eco_routed.def $(LAYOUT_TOOL) flow/export.tcl

# outline, pins, keep-out, macros and grid of the wear revision against the base
wear-match: $(WEAR_FINAL_GDS) $(BUILD)/routed.def
	$(PYTHON) scripts/compare_layouts.py --base $(BUILD)/routed.def --revision $(WEAR)/eco_routed.def

wear-function: $(WEAR_SRC)/.patched
	signoff run $(WEAR_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/wear_function

wear-early: $(WEAR)/placed.def
	signoff run $(WEAR_CONFIG) --early $(WEAR)/placed.def

wear-layout-growth: $(WEAR_FINAL_GDS)
	$(PYTHON) scripts/layout_growth.py --liberty $(SLOW_LIB) --synth $(WEAR_NETLIST) --layout $(WEAR_ECO_RESULTS)/6_final.v

# the wear layout with its spare groups marked, from the spare list that the final database gives
WEAR_SPARES := build/views/wear/spares.csv
$(WEAR_SPARES): $(WEAR_FINAL_GDS)
	$(VIEW_TOOLS) VIEWS=build/views/wear RESULTS=$(WEAR_ECO_RESULTS) $@

wear-picture: $(WEAR_FINAL_GDS) $(WEAR_SPARES)
	DEF=$(WEAR_FINAL_DEF) IMAGE=$(WEAR)/layout.png DIE_ONLY=1 QT_QPA_PLATFORM=offscreen openroad -exit -no_init \
	    flow/layout_picture.tcl > $(WEAR)/layout_picture.log 2>&1
	$(PYTHON) scripts/mark_spares.py --image $(WEAR)/layout.png --list $(WEAR_SPARES) --def $(WEAR_FINAL_DEF) \
	    --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef -o $(WEAR)/layout_spares.png
	convert $(WEAR)/layout_spares.png -colors 64 PNG8:runs/layout_wear.png

# the whole sign-off of the wear revision and the own checks on it
wear-signoff: $(WEAR_FINAL_GDS)
	status=0; \
	signoff run $(WEAR_CONFIG) $(SIGNOFF_FLAGS) --out $(WEAR_SIGNOFF_OUT) -j $(NUM_CORES) || status=1; \
	$(MAKE) -f tools/checks.mk scan-shift SCAN_NETLIST=$(WEAR_ECO_RESULTS)/6_final.v \
	    SCAN_FLOW_LOG=$(WEAR_LOGS)/3_3_place_gp.log SCAN_WORK=build/checks/wear_scan_shift || status=1; \
	$(MAKE) -f tools/checks.mk xprop XPROP_RTL="$(WEAR_SRC)/rtl/cgp_pkg.sv $(filter-out %/cgp_pkg.sv,$(WEAR_RTL))" \
	    XPROP_WORK=build/checks/wear_xprop || status=1; \
	$(MAKE) -f checks/checks.mk clock-tree CLOCK_DEF=$(WEAR_FINAL_DEF) CLOCK_SPEF=$(WEAR_ECO_RESULTS)/6_final.spef \
	    CLOCK_REPORT=build/checks/wear_clock_tree.rpt || status=1; \
	$(MAKE) check-floorplan PLACED_DEF=$(WEAR)/eco_routed.def CHECK_FLOORPLAN_DEF=$(WEAR)/floorplan.def || status=1; \
	$(MAKE) wear-utilization || status=1; \
	$(MAKE) wear-match || status=1; \
	$(MAKE) wear-bench || status=1; \
	$(MAKE) pair-select-bench UNIT_ROOT=$(WEAR_SRC) UNIT_WORK=build/unit/wear || status=1; \
	exit $$status

# area per unit against the base, by trial synthesis with each module kept
.PHONY: wear-unit-area
wear-unit-area: $(WEAR_SRC)/.patched
	@mkdir -p $(WEAR)/units $(WEAR)/units_base
	$(UNIT_SYNTHESIZE) $(WEAR)/units_base $(RTL) > $(WEAR)/units_base/synth.log 2>&1 || (tail -20 $(WEAR)/units_base/synth.log; exit 1)
	$(UNIT_SYNTHESIZE) $(WEAR)/units $(WEAR_RTL) > $(WEAR)/units/synth.log 2>&1 || (tail -20 $(WEAR)/units/synth.log; exit 1)
	$(PYTHON) scripts/unit_area.py --liberty $(SLOW_LIB) --macros $(SRAM_MACROS) \
	    --before $(WEAR)/units_base/$(UNIT_REPORT) $(WEAR)/units/$(UNIT_REPORT) | tee $(WEAR)/unit_area.txt
