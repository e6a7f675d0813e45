# the 140 MHz grade: change 1's sources with eco/grade_140.patch applied, synthesized and laid out
# at a core period of 7.142 ns in the frame of the base's routed database
G140          := build/g140
G140_SRC      := $(G140)/src
G140_STAMPS   := $(G140)/stamps
G140_NETLIST  := $(G140)/synth/pantin_cgp.v
G140_RTL       = $(sort $(wildcard $(G140_SRC)/rtl/*.sv))
G140_PERIOD   := 7.142
G140_WORK     := $(abspath $(G140))/orfs
G140_RESULTS  := $(G140_WORK)/results/ihp-sg13g2/pantin_cgp/grade_140
G140_LOGS     := $(G140_WORK)/logs/ihp-sg13g2/pantin_cgp/grade_140
G140_ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath eco/grade_140_config.mk) \
                 WORK_HOME=$(G140_WORK) OUTLINE=$(abspath flow/outline.mk) BASE_FRAME=$(WEAR_FRAME) \
                 NUM_CORES=$(NUM_CORES) $(FLOW_TOOL_VARS) $(G140_TOOL_VARS)
G140_ROUTED_GDS := $(G140_RESULTS)/6_final.gds
G140_ECO_RESULTS := $(G140_WORK)/results/ihp-sg13g2/pantin_cgp/grade_140_eco
G140_FINAL_DEF := $(G140_ECO_RESULTS)/6_final.def
G140_FINAL_GDS := $(G140_ECO_RESULTS)/6_final.gds
G140_CONFIG   ?= signoff/pantin_cgp_140.toml
G140_SIGNOFF_OUT ?= build/so_140
# clock groups (checks/clock_tree.tcl): capture delay from 0.65 to 0.95 ns after each 512-word macro,
# port registers within 0.5 ns of the mean register arrival
G140_CLOCK_GROUPS := 0.65 0.95 0.5
G140_PATCHES  := wear wear_test wear_eco1 wear_eco1_test grade_140 grade_140_power
G140_CASES    := eco/wear_cases.py eco/wear_eco1_cases.py eco/track_reach_cases.py eco/imu_cases.py \
                 eco/messenger_straddle_cases.py eco/table_reset_cases.py
G140_RUNS     := workload latency resets pairing geometry sets queue registers wear wear_limit wear_widths \
                 matcher_ties wear_layers track_reach imu_handshake messenger_straddle table_reset held_pause \
                 pair_order

.PHONY: g140-src g140-synth g140-cells g140-utilization g140-floorplan g140-place g140-cts g140-route \
        g140-finish g140-bench g140-function g140-early g140-match g140-signoff g140-picture g140-ci g140-sram-paths \
        g140-setup-gap

$(G140_STAMPS)/src.sum: FORCE
	@mkdir -p $(G140_STAMPS)
	$(call stamp,$(foreach patch,$(G140_PATCHES),eco/$(patch).patch) $(G140_CASES) $(RTL) $(wildcard model/*.py) \
	    $(filter-out %/__pycache__,$(wildcard tb/*)))

g140-src: $(G140_SRC)/.patched
$(G140_SRC)/.patched: $(G140_STAMPS)/src.sum
	rm -rf $(G140_SRC)
	mkdir -p $(G140_SRC)/tests
	cp -r rtl model tb $(G140_SRC)/
	for patch in $(G140_PATCHES); do \
	    patch -s --no-backup-if-mismatch -p1 -d $(G140_SRC) < eco/$$patch.patch || exit 1; \
	done
	cp $(G140_CASES) $(G140_SRC)/tb/
	cd $(G140_SRC) && for cases in gen_cases pair_cases $(basename $(notdir $(G140_CASES))); do \
	    $(PYTHON) tb/$$cases.py > $$cases.log || exit 1; \
	done
	touch $@

# every run of the bench at the grade's period, sign-off's twelve and the seven that it can't hold
g140-bench: $(G140_SRC)/.patched
	cd $(G140_SRC) && sh tb/run.sh registers > /dev/null || true
	cd $(G140_SRC) && failed=0; for run in $(G140_RUNS); do \
	    timeout 300 build/tb/obj/Vpantin_cgp_tb +test=$$run +period_ns=$(G140_PERIOD) > build/tb/$$run.log 2>&1; \
	    verdict=$$(grep -v '^- ' build/tb/$$run.log | tail -n 1); \
	    if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion' build/tb/$$run.log; then \
	        failed=$$((failed + 1)); verdict="FAIL ($$verdict)"; fi; \
	    printf '%-18s %s  %s\n' $$run "$$(grep -h '^FIGURE' build/tb/$$run.log | tr '\n' ' ')" "$$verdict"; \
	done; [ $$failed -eq 0 ]

g140-synth: $(G140_NETLIST)
$(G140_NETLIST): $(G140_SRC)/.patched
	@mkdir -p $(@D)
	CORE_PERIOD=$(G140_PERIOD) $(SYNTHESIZE) $(@D) $(G140_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(@D)/synth.log

g140-cells: $(G140_NETLIST)
	@$(PYTHON) scripts/count_cells.py $(G140_NETLIST) --target 33500

g140-utilization: $(G140_NETLIST)
	$(PYTHON) scripts/check_utilization.py --netlist $(G140_NETLIST) --liberty $(SLOW_LIB) \
	    --lef $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef) --outline flow/outline.mk --limit 55

$(G140_STAMPS)/floorplan.sum: $(G140_NETLIST) $(WEAR_FRAME) FORCE
	@mkdir -p $(G140_STAMPS)
	$(call stamp,$(G140_NETLIST) $(WEAR_FRAME) $(FLOW_FILES) eco/wear_config.mk eco/grade_140_config.mk \
	    eco/floorplan.tcl eco/grade_post_global_place.tcl eco/scan_ends.tcl eco/tie_share.tcl eco/spares.tcl \
	    eco/reset_tree.tcl eco/grade_layer_rc.tcl tools/grade_settings.tcl)

g140-floorplan: $(G140)/floorplan.def
$(G140)/floorplan.def: $(G140_STAMPS)/floorplan.sum
	rm -rf $(G140_WORK) $(G140_STAMPS)/cts.sum $(G140_STAMPS)/route.sum
	mkdir -p $(G140_RESULTS)
	cp $(G140_NETLIST) $(G140_RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(G140_RESULTS)/1_2_yosys.sdc
	$(G140_ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	    do-2_floorplan do-2_floorplan.sdc
	ODB=$(G140_RESULTS)/2_floorplan.odb DEF=$@ $(LAYOUT_TOOL) flow/export.tcl

g140-place: $(G140)/placed.def
$(G140)/placed.def: $(G140)/floorplan.def
	$(G140_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	ODB=$(G140_RESULTS)/3_3_place_gp.odb DEF=$(G140)/global_place.def VERILOG=$(G140)/global_place.v \
	    $(LAYOUT_TOOL) flow/export.tcl
	CORE_PERIOD=$(G140_PERIOD) ODB=$(G140_RESULTS)/3_3_place_gp.odb SDC=$(G140_RESULTS)/2_floorplan.sdc \
	    REPORT=$(G140)/global_place.rpt LOGS="$(G140_LOGS)/1_synth.log $(G140_LOGS)/3_3_place_gp.log" \
	    $(LAYOUT_TOOL) flow/checks.tcl
	$(G140_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	cp $(G140_RESULTS)/3_6_place_repair_timing.odb $(G140_RESULTS)/3_place.odb
	ODB=$(G140_RESULTS)/3_6_place_repair_timing.odb DEF=$@ VERILOG=$(G140)/placed.v $(LAYOUT_TOOL) flow/export.tcl
	CORE_PERIOD=$(G140_PERIOD) ODB=$(G140_RESULTS)/3_6_place_repair_timing.odb SDC=$(G140_RESULTS)/3_place.sdc \
	    REPORT=$(G140)/placed.rpt LOGS="$(G140_LOGS)/3_4_place_resized.log $(G140_LOGS)/3_6_place_repair_timing.log" \
	    LEGAL=1 $(LAYOUT_TOOL) flow/checks.tcl

$(G140_STAMPS)/cts.sum: $(G140)/placed.def FORCE
	@mkdir -p $(G140_STAMPS)
	$(call stamp,$(G140)/placed.def $(CTS_FILES) eco/grade_140_config.mk eco/grade_post_cts.tcl)

g140-cts: $(G140)/cts.def
$(G140)/cts.def: $(G140_STAMPS)/cts.sum
	$(G140_ORFS) do-4_1_cts do-4_cts
	ODB=$(G140_RESULTS)/4_cts.odb DEF=$@ VERILOG=$(G140)/cts.v $(LAYOUT_TOOL) flow/export.tcl

$(G140_STAMPS)/route.sum: $(G140)/cts.def FORCE
	@mkdir -p $(G140_STAMPS)
	$(call stamp,$(G140)/cts.def $(ROUTE_FILES))

g140-route: $(G140)/routed.def
$(G140)/routed.def: $(G140_STAMPS)/route.sum
	$(G140_ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	ODB=$(G140_RESULTS)/5_route.odb DEF=$@ $(LAYOUT_TOOL) flow/export.tcl

$(G140_ROUTED_GDS): $(G140)/routed.def
	$(G140_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(G140_ORFS) do-gds

# hold repair on the routed layout with sign-off's parasitics, as for the wear revision
G140_PRE_ECO  := $(G140)/so_pre_eco

$(G140_STAMPS)/eco.sum: $(G140_ROUTED_GDS) FORCE
	@mkdir -p $(G140_STAMPS)
	$(call stamp,$(G140)/routed.def eco/hold_eco.tcl eco/grade_140.mk)

$(G140)/pre_eco.parasitics: $(G140_STAMPS)/eco.sum
	signoff run $(G140_CONFIG) -D stage=grade_140 -D grade=$(G140) --only parasitics -j $(NUM_CORES) --out $(G140_PRE_ECO) \
	    > $(G140)/pre_eco.log 2>&1 || (tail -20 $(G140)/pre_eco.log; exit 1)
	touch $@

$(G140_ECO_RESULTS)/6_1_fill.odb: $(G140)/pre_eco.parasitics
	@mkdir -p $(@D) $(G140)/eco
	CORE_PERIOD=$(G140_PERIOD) ODB=$(G140_RESULTS)/6_final.odb SDC=$(SYNTH_SDC) \
	    SLOW_SPEF=$(G140_PRE_ECO)/parasitics/slow_1p08V_125C.spef FAST_SPEF=$(G140_PRE_ECO)/parasitics/fast_1p32V_m40C.spef \
	    ECO_HOLD_MARGIN=$(WEAR_ECO_HOLD_MARGIN) ECO_REPAIR_ARGS="$(PNR_ECO_REPAIR_ARGS)" \
	    FLOW_SCRIPTS=$(abspath flow) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 REPORT_DIR=$(G140)/eco \
	    FILL_CELLS="$(WEAR_FILL_CELLS)" OUT=$@ $(LAYOUT_TOOL) eco/hold_eco.tcl > $(G140)/eco/hold_eco.log 2>&1 \
	    || (tail -20 $(G140)/eco/hold_eco.log; exit 1)
	cp $(G140_RESULTS)/6_1_fill.sdc $(G140_ECO_RESULTS)/6_1_fill.sdc
	cp $(G140_RESULTS)/6_final.sdc $(G140_ECO_RESULTS)/6_final.sdc

g140-finish: $(G140_FINAL_GDS)
$(G140_FINAL_GDS): $(G140_ECO_RESULTS)/6_1_fill.odb
	$(G140_ORFS) FLOW_VARIANT=grade_140_eco do-6_report
	$(G140_ORFS) FLOW_VARIANT=grade_140_eco do-gds
	ODB=$(G140_ECO_RESULTS)/6_final.odb DEF=$(G140)/eco_routed.def $(LAYOUT_TOOL) flow/export.tcl

# outline, pins, keep-out, macros and grid of the grade against the base
g140-match: $(G140_FINAL_GDS) $(BUILD)/routed.def
	$(PYTHON) scripts/compare_layouts.py --base $(BUILD)/routed.def --revision $(G140)/eco_routed.def

g140-function: $(G140_SRC)/.patched
	signoff run $(G140_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/g140_function

g140-early: $(G140_NETLIST)
	signoff run $(G140_CONFIG) --early $(G140_NETLIST)

# the layout with the SRAM capture registers and the point-stream output bank marked
g140-picture: $(G140_FINAL_GDS)
	DEF=$(G140_FINAL_DEF) IMAGE=$(G140)/layout.png DIE_ONLY=1 QT_QPA_PLATFORM=offscreen openroad -exit -no_init \
	    flow/layout_picture.tcl > $(G140)/layout_picture.log 2>&1
	$(PYTHON) scripts/mark_cells.py --image $(G140)/layout.png --def $(G140_FINAL_DEF) \
	    --clock-group 'SRAM capture registers' '^skew_[0-9]+_clk[0-9]*$$' \
	    --group 'point-stream output bank' '^u_out_queue\.pts_tdata' -o $(G140)/layout_marked.png
	convert $(G140)/layout_marked.png -colors 64 PNG8:runs/layout_140.png

# power at the workload by unit and kind of cell, from the per-instance report of a sign-off run
# (G140_POWER_OUT, written by g140-power, or any run's folder); POWER_BEFORE names another run's folder
# to compare with
G140_POWER_OUT ?= build/so_140_power
.PHONY: g140-power g140-power-units
g140-power: $(G140_FINAL_GDS)
	signoff run $(G140_CONFIG) -D grade=$(G140) --only power --out $(G140_POWER_OUT) -j $(NUM_CORES)

g140-power-units:
	$(PYTHON) scripts/power_units.py --power $(G140_POWER_OUT)/power/instances.tsv \
	    --netlist $(G140_POWER_OUT)/layout/final.v --banks 40 \
	    $(if $(POWER_BEFORE),--before $(POWER_BEFORE)/power/instances.tsv \
	    --before-netlist $(POWER_BEFORE)/layout/final.v) | tee $(G140)/power_units.txt

# the whole sign-off of the grade and the own checks on it, the reset's assertion into the macro
# enables among them
g140-signoff: $(G140_FINAL_GDS)
	status=0; \
	signoff run $(G140_CONFIG) -D grade=$(G140) $(SIGNOFF_FLAGS) --out $(G140_SIGNOFF_OUT) -j $(NUM_CORES) || status=1; \
	$(MAKE) -f tools/checks.mk scan-shift SCAN_NETLIST=$(G140_ECO_RESULTS)/6_final.v \
	    SCAN_FLOW_LOG=$(G140_LOGS)/3_3_place_gp.log SCAN_WORK=build/checks/g140_scan_shift || status=1; \
	$(MAKE) -f tools/checks.mk xprop XPROP_RTL="$(G140_SRC)/rtl/cgp_pkg.sv $(filter-out %/cgp_pkg.sv,$(G140_RTL))" \
	    XPROP_WORK=build/checks/g140_xprop || status=1; \
	$(MAKE) -f checks/checks.mk clock-tree CLOCK_DEF=$(G140_FINAL_DEF) CLOCK_SPEF=$(G140_ECO_RESULTS)/6_final.spef \
	    CLOCK_REPORT=build/checks/g140_clock_tree.rpt CORE_PERIOD=$(G140_PERIOD) CLOCK_GROUPS="$(G140_CLOCK_GROUPS)" || status=1; \
	$(MAKE) check-floorplan PLACED_DEF=$(G140)/eco_routed.def CHECK_FLOORPLAN_DEF=$(G140)/floorplan.def || status=1; \
	$(MAKE) g140-utilization || status=1; \
	$(MAKE) g140-match || status=1; \
	$(MAKE) g140-bench || status=1; \
	$(MAKE) pair-select-bench UNIT_ROOT=$(G140_SRC) UNIT_WORK=build/unit/g140 || status=1; \
	$(MAKE) g140-sram-paths || status=1; \
	exit $$status

# CI: lock, design and bench of the grade, every bench run at its period, and the early check on
# the synthesized netlist
g140-ci: g140-src
	signoff run $(G140_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/g140_ci
	$(MAKE) g140-bench
	$(MAKE) pair-select-bench UNIT_ROOT=$(G140_SRC) UNIT_WORK=build/unit/g140
	$(MAKE) g140-early

# read, write and hold slack of each SRAM on the final layout with sign-off's parasitics, each macro's
# clock arrival, and the reset's assertion into its enables, at both corners (fails on a missed
# assertion path)
g140-sram-paths:
	@mkdir -p build/checks
	status=0; for corner in slow fast; do \
	    spef=$$([ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C); \
	    CORNER=$$corner CORE_PERIOD=$(G140_PERIOD) ODB=$(G140_ECO_RESULTS)/6_final.odb SDC=constraints/func.sdc \
	        SPEF=$(G140_SIGNOFF_OUT)/parasitics/$$spef.spef $(LAYOUT_TOOL) checks/sram_paths.tcl \
	        > build/checks/g140_sram_paths_$$corner.rpt 2>&1 || status=1; \
	    grep -v '^\[INFO\|generated-by\|^read ' build/checks/g140_sram_paths_$$corner.rpt; \
	done; exit $$status

# area per unit of the grade at 7.142 ns against change 1 at 8.333 ns, by trial synthesis with each
# module kept
.PHONY: g140-unit-area
g140-unit-area: $(G140_SRC)/.patched $(ECO1_SRC)/.patched
	@mkdir -p $(G140)/units $(G140)/units_eco1
	$(UNIT_SYNTHESIZE) $(G140)/units_eco1 $(ECO1_RTL) > $(G140)/units_eco1/synth.log 2>&1 \
	    || (tail -20 $(G140)/units_eco1/synth.log; exit 1)
	CORE_PERIOD=$(G140_PERIOD) $(UNIT_SYNTHESIZE) $(G140)/units $(G140_RTL) > $(G140)/units/synth.log 2>&1 \
	    || (tail -20 $(G140)/units/synth.log; exit 1)
	$(PYTHON) scripts/unit_area.py --liberty $(SLOW_LIB) --macros $(SRAM_MACROS) \
	    --before $(G140)/units_eco1/$(UNIT_REPORT) $(G140)/units/$(UNIT_REPORT) | tee $(G140)/unit_area.txt

# cell area that the grade's layout adds to its netlist, by kind of cell
.PHONY: g140-layout-growth
g140-layout-growth: $(G140_FINAL_GDS)
	$(PYTHON) scripts/layout_growth.py --liberty $(SLOW_LIB) --synth $(G140_NETLIST) --layout $(G140_ECO_RESULTS)/6_final.v

# setup slack of the global-routed layout in the flow's estimate against sign-off's on the final layout,
# at the slow corner; fails where sign-off reads an end near its worst slower than the estimate by more
# than the repair margin
G140_GRT_ODB     ?= $(G140_RESULTS)/5_1_grt.odb
G140_LAYER_RC    ?= eco/grade_layer_rc.tcl
G140_SIGNOFF_STA ?= $(G140_SIGNOFF_OUT)/timing/func/slow_1p08V_125C/sta.tsv
G140_SETUP_MARGIN = $(shell sed -n 's/^export SETUP_SLACK_MARGIN = //p' eco/grade_140_config.mk)
G140_CAP_SCALE    = $(shell sed -n 's/^export WIRE_CAP_SCALE = //p' eco/grade_140_config.mk)

g140-setup-gap:
	@mkdir -p build/checks
	ODB=$(G140_GRT_ODB) SDC=$(basename $(G140_GRT_ODB)).sdc LAYER_RC=$(G140_LAYER_RC) WIRE_CAP_SCALE=$(G140_CAP_SCALE) \
	    PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) OUT=build/checks/g140_setup_gap.tsv \
	    $(LAYOUT_TOOL) checks/setup_gap.tcl > build/checks/g140_setup_gap.log 2>&1 \
	    || (tail -20 build/checks/g140_setup_gap.log; exit 1)
	$(PYTHON) scripts/setup_gap.py --flow build/checks/g140_setup_gap.tsv --signoff $(G140_SIGNOFF_STA) \
	    --margin $(G140_SETUP_MARGIN) > build/checks/g140_setup_gap.rpt; \
	    status=$$?; cat build/checks/g140_setup_gap.rpt; exit $$status
