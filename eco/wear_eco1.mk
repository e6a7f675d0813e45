# the wear revision, change 1: the wear revision's sources with eco/wear_eco1.patch (RTL) and
# eco/wear_eco1_test.patch (model and testbench) applied, synthesized for reference, and made in the
# metal and via layers alone from the spare cells of the wear revision's final database
ECO1          := build/eco1
ECO1_SRC      := $(ECO1)/src
ECO1_STAMPS   := $(ECO1)/stamps
ECO1_NETLIST  := $(ECO1)/synth/pantin_cgp.v
ECO1_RTL       = $(sort $(wildcard $(ECO1_SRC)/rtl/*.sv))
ECO1_RESULTS  := $(WEAR_WORK)/results/ihp-sg13g2/pantin_cgp/wear_eco1
ECO1_FINAL_DEF := $(ECO1_RESULTS)/6_final.def
ECO1_FINAL_GDS := $(ECO1_RESULTS)/6_final.gds
ECO1_CONFIG   ?= signoff/pantin_cgp_wear_eco1.toml
ECO1_SIGNOFF_OUT ?= build/so_eco1

.PHONY: eco1-src eco1-synth eco1-bench eco1-function eco1-plan eco1-finish eco1-signoff eco1-ci eco1-match \
        eco1-picture density

$(ECO1_STAMPS)/src.sum: FORCE
	@mkdir -p $(ECO1_STAMPS)
	$(call stamp,eco/wear.patch eco/wear_test.patch eco/wear_cases.py eco/wear_eco1.patch eco/wear_eco1_test.patch \
	    eco/wear_eco1_cases.py $(RTL) $(wildcard model/*.py) $(filter-out %/__pycache__,$(wildcard tb/*)))

eco1-src: $(ECO1_SRC)/.patched
$(ECO1_SRC)/.patched: $(ECO1_STAMPS)/src.sum
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl model tb $(ECO1_SRC)/
	patch -s --no-backup-if-mismatch -p1 -d $(ECO1_SRC) < eco/wear.patch
	patch -s --no-backup-if-mismatch -p1 -d $(ECO1_SRC) < eco/wear_test.patch
	patch -s --no-backup-if-mismatch -p1 -d $(ECO1_SRC) < eco/wear_eco1.patch
	patch -s --no-backup-if-mismatch -p1 -d $(ECO1_SRC) < eco/wear_eco1_test.patch
	cp eco/wear_cases.py eco/wear_eco1_cases.py $(ECO1_SRC)/tb/
	cd $(ECO1_SRC) && $(PYTHON) tb/gen_cases.py > gen_cases.log
	cd $(ECO1_SRC) && $(PYTHON) tb/wear_cases.py > wear_cases.log
	cd $(ECO1_SRC) && $(PYTHON) tb/wear_eco1_cases.py > wear_eco1_cases.log
	cd $(ECO1_SRC) && $(PYTHON) tb/pair_cases.py > pair_cases.log
	touch $@

eco1-bench: $(ECO1_SRC)/.patched
	cd $(ECO1_SRC) && sh tb/run.sh
	cd $(ECO1_SRC) && sh tb/run.sh held_pause pair_order

# the reference netlist of the change, with the base's script and settings. The layout is not made
# from it: equivalence proves the metal-only change against it.
eco1-synth: $(ECO1_NETLIST)
$(ECO1_NETLIST): $(ECO1_SRC)/.patched
	@mkdir -p $(@D)
	$(SYNTHESIZE) $(@D) $(ECO1_RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(@D)/synth.log

# the run track_reach (eco/track_reach_cases.py) on change 1, in a copy of its sources
.PHONY: eco1-track-reach
eco1-track-reach: $(ECO1_SRC)/.patched
	rm -rf $(ECO1)/reach
	mkdir -p $(ECO1)/reach/tests/cases
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/model $(ECO1_SRC)/tb $(ECO1)/reach/
	cp eco/track_reach_cases.py $(ECO1)/reach/tb/
	cd $(ECO1)/reach && $(PYTHON) tb/track_reach_cases.py > track_reach_cases.log
	cd $(ECO1)/reach && sh tb/run.sh track_reach

# the runs messenger_straddle and table_reset on change 1, in a copy of its sources
ECO1_ADDED_CASES := eco/messenger_straddle_cases.py eco/table_reset_cases.py
.PHONY: eco1-added-runs
eco1-added-runs: $(ECO1_SRC)/.patched
	rm -rf $(ECO1)/added
	mkdir -p $(ECO1)/added/tests/cases
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/model $(ECO1_SRC)/tb $(ECO1)/added/
	cp $(ECO1_ADDED_CASES) $(ECO1)/added/tb/
	cd $(ECO1)/added && for cases in $(basename $(notdir $(ECO1_ADDED_CASES))); do \
	    $(PYTHON) tb/$$cases.py > $$cases.log || exit 1; \
	done
	cd $(ECO1)/added && sh tb/run.sh messenger_straddle table_reset

eco1-function: $(ECO1_SRC)/.patched
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/eco1_function

# sign-off's bench takes twelve runs at most: the level leaves out wear_widths, whose peak detectors
# change 1 does not touch, and tb/run.sh runs all 13. The early check reads the synthesized netlist.
eco1-ci: eco1-src $(ECO1_NETLIST)
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/eco1_ci
	$(MAKE) eco1-bench
	$(MAKE) pair-select-bench UNIT_ROOT=$(ECO1_SRC) UNIT_WORK=build/unit/eco1
	$(MAKE) eco1-track-reach
	$(MAKE) eco1-added-runs
	signoff run $(ECO1_CONFIG) --early $(ECO1_NETLIST)

# the plan: which spare makes each new register and gate, from the wear revision's final netlist and
# spare list, and the registers that the change's synthesis adds
ECO1_PLAN := $(ECO1)/plan
$(ECO1_STAMPS)/plan.sum: $(WEAR_FINAL_GDS) $(WEAR_SPARES) $(WEAR_NETLIST) $(ECO1_NETLIST) FORCE
	@mkdir -p $(ECO1_STAMPS)
	$(call stamp,$(WEAR_ECO_RESULTS)/6_final.v $(WEAR_FINAL_DEF) $(WEAR_SPARES) $(WEAR_NETLIST) $(ECO1_NETLIST) \
	    eco/wear_eco1_plan.py eco/wear_eco1.tcl)

eco1-plan: $(ECO1_PLAN)/edits.tcl
$(ECO1_PLAN)/edits.tcl: $(ECO1_STAMPS)/plan.sum
	@mkdir -p $(@D)
	$(PYTHON) eco/wear_eco1_plan.py --netlist $(WEAR_ECO_RESULTS)/6_final.v --def $(WEAR_FINAL_DEF) \
	    --spares $(WEAR_SPARES) --before $(WEAR_NETLIST) --after $(ECO1_NETLIST) --tcl $@ \
	    --used $(ECO1_PLAN)/spares_used.csv > $(ECO1_PLAN)/plan.txt || (cat $(ECO1_PLAN)/plan.txt; rm -f $@; exit 1)
	@cat $(ECO1_PLAN)/plan.txt

# the change on the wear revision's final database, as the flow variant wear_eco1
$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_PLAN)/edits.tcl
	@mkdir -p $(@D) $(ECO1)/eco
	ODB=$(WEAR_ECO_RESULTS)/6_final.odb EDITS=$(abspath $<) FLOW_SCRIPTS=$(abspath flow) MIN_ROUTING_LAYER=Metal2 \
	    MAX_ROUTING_LAYER=Metal5 REPORT_DIR=$(ECO1)/eco OUT=$@ $(LAYOUT_TOOL) eco/wear_eco1.tcl \
	    > $(ECO1)/eco/wear_eco1.log 2>&1 || (tail -20 $(ECO1)/eco/wear_eco1.log; exit 1)
	cp $(WEAR_ECO_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	cp $(WEAR_ECO_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc

eco1-finish: $(ECO1_FINAL_GDS)
$(ECO1_FINAL_GDS): $(ECO1_RESULTS)/6_1_fill.odb
	$(WEAR_ORFS) FLOW_VARIANT=wear_eco1 do-6_report
	$(WEAR_ORFS) FLOW_VARIANT=wear_eco1 do-gds
	ODB=$(ECO1_RESULTS)/6_final.odb DEF=$(ECO1)/eco_routed.def $(LAYOUT_TOOL) flow/export.tcl

# outline, pins, keep-out, macros and grid of the change against the base
eco1-match: $(ECO1_FINAL_GDS) $(BUILD)/routed.def
	$(PYTHON) scripts/compare_layouts.py --base $(BUILD)/routed.def --revision $(ECO1)/eco_routed.def

eco1-picture: $(ECO1_FINAL_GDS)
	DEF=$(ECO1_FINAL_DEF) IMAGE=$(ECO1)/layout.png DIE_ONLY=1 QT_QPA_PLATFORM=offscreen openroad -exit -no_init \
	    flow/layout_picture.tcl > $(ECO1)/layout_picture.log 2>&1
	$(PYTHON) scripts/mark_spares.py --image $(ECO1)/layout.png --list $(ECO1_PLAN)/spares_used.csv \
	    --def $(ECO1_FINAL_DEF) --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef -o $(ECO1)/layout_spares.png
	convert $(ECO1)/layout_spares.png -colors 64 PNG8:runs/layout_wear_eco1.png

# the whole sign-off of the change and the own checks on it. The scan check takes the chain lengths
# from the wear revision's stitching and then from the change, which lengthens one chain.
eco1-signoff: $(ECO1_FINAL_GDS)
	status=0; \
	signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_OUT) -j $(NUM_CORES) || status=1; \
	$(MAKE) eco1-bench || status=1; \
	$(MAKE) -f tools/checks.mk scan-shift SCAN_NETLIST=$(ECO1_RESULTS)/6_final.v \
	    SCAN_FLOW_LOG="$(WEAR_LOGS)/3_3_place_gp.log $(ECO1)/eco/wear_eco1.log" SCAN_WORK=build/checks/eco1_scan_shift \
	    || status=1; \
	$(MAKE) -f tools/checks.mk xprop XPROP_RTL="$(ECO1_SRC)/rtl/cgp_pkg.sv $(filter-out %/cgp_pkg.sv,$(ECO1_RTL))" \
	    XPROP_WORK=build/checks/eco1_xprop || status=1; \
	$(MAKE) -f checks/checks.mk clock-tree CLOCK_DEF=$(ECO1_FINAL_DEF) CLOCK_SPEF=$(ECO1_RESULTS)/6_final.spef \
	    CLOCK_REPORT=build/checks/eco1_clock_tree.rpt || status=1; \
	$(MAKE) check-floorplan PLACED_DEF=$(ECO1)/eco_routed.def CHECK_FLOORPLAN_DEF=$(WEAR)/floorplan.def || status=1; \
	$(MAKE) eco1-match || status=1; \
	$(MAKE) pair-select-bench UNIT_ROOT=$(ECO1_SRC) UNIT_WORK=build/unit/eco1 || status=1; \
	exit $$status

# the deck's density rules on the change's GDS as it ships, once, with an output folder of its own
DENSITY_OUT ?= build/so_density
density: $(ECO1_FINAL_GDS)
	signoff run signoff/pantin_cgp_wear_eco1_density.toml --only drc -j $(NUM_CORES) --out $(DENSITY_OUT)
