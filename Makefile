include tools/tools.mk

PYTHON     ?= python3
NUM_CORES  ?= 8
RTL        ?= $(sort $(wildcard rtl/*.sv))
SYNTH_SDC  ?= constraints/func.sdc
BUILD      := build/flow
STAMPS     := $(BUILD)/stamps
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
SLOW_LIB   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export PLATFORM_DIR PDK_ROOT NUM_CORES

NETLIST    := $(BUILD)/synth/pantin_cgp.v
OUTLINE    := $(if $(wildcard flow/outline.mk),flow/outline.mk,$(BUILD)/outline.mk)
WORK       := $(abspath $(BUILD))/orfs
RESULTS    := $(WORK)/results/ihp-sg13g2/pantin_cgp/base
LOGS       := $(WORK)/logs/ihp-sg13g2/pantin_cgp/base
ORFS        = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
              WORK_HOME=$(WORK) OUTLINE=$(abspath $(OUTLINE)) NUM_CORES=$(NUM_CORES) $(FLOW_TOOL_VARS)
LAYOUT_TOOL = $(PNR_EXE) -exit -no_init

CTS_FILES   := flow/cts.mk flow/post_cts.tcl
ROUTE_FILES := flow/route.mk flow/pre_global_route.tcl
FLOW_FILES  := flow/config.mk $(filter-out $(CTS_FILES) $(ROUTE_FILES),$(wildcard flow/*.tcl)) flow/pin_order.cfg \
               flow/outline.py constraints/func.sdc tools/tools.mk

.DEFAULT_GOAL := all
include eco/wear.mk
include eco/wear_eco1.mk
include eco/grade_140.mk

.PHONY: layout-growth spare-checks-test setup-gap-test revision-checks-test wear-ci signoff-base all synth floorplan global-place place cts route finish signoff layout-picture early equivalence check-floorplan check-floorplan-test cells ci-flow freeze-outline picture clean FORCE
all: place

# a stage runs again when the content of its inputs changes, not their dates. Each stamp holds the inputs'
# checksums and is rewritten only when they differ.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

$(STAMPS)/synth.sum: FORCE
	$(call stamp,$(RTL) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk)

$(STAMPS)/floorplan.sum: $(NETLIST) $(OUTLINE) FORCE
	$(call stamp,$(NETLIST) $(OUTLINE) $(FLOW_FILES))

$(STAMPS)/cts.sum: $(BUILD)/placed.def FORCE
	$(call stamp,$(BUILD)/placed.def $(CTS_FILES))

$(STAMPS)/route.sum: $(BUILD)/cts.def FORCE
	$(call stamp,$(BUILD)/cts.def $(ROUTE_FILES))

# synthesis
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(@D)
	$(SYNTHESIZE) $(@D) $(RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(@D)/synth.log

cells: $(NETLIST)
	@$(PYTHON) scripts/count_cells.py $(NETLIST) --target 31000

# floorplan, from the outline that puts the scan netlist at 50% of the free core area
$(BUILD)/outline.mk: $(NETLIST) flow/outline.py
	$(PYTHON) flow/outline.py --netlist $(NETLIST) --liberty $(SLOW_LIB) \
	    --lef $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef) -o $@ | tee $(BUILD)/outline.txt

# once the outline is frozen into flow/outline.mk, every revision is laid out in it
freeze-outline: $(BUILD)/outline.mk
	cp $< flow/outline.mk

floorplan: $(BUILD)/floorplan.def
$(BUILD)/floorplan.def: $(STAMPS)/floorplan.sum
	rm -rf $(WORK) $(STAMPS)/cts.sum $(STAMPS)/route.sum
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	    do-2_floorplan do-2_floorplan.sdc
	ODB=$(RESULTS)/2_floorplan.odb DEF=$@ $(LAYOUT_TOOL) flow/export.tcl

# placement: global placement with scan stitching, then repair, detailed placement and timing repair
global-place: $(BUILD)/global_place.def
$(BUILD)/global_place.def: $(BUILD)/floorplan.def
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	ODB=$(RESULTS)/3_3_place_gp.odb DEF=$@ VERILOG=$(BUILD)/global_place.v $(LAYOUT_TOOL) flow/export.tcl
	ODB=$(RESULTS)/3_3_place_gp.odb SDC=$(RESULTS)/2_floorplan.sdc REPORT=$(BUILD)/global_place.rpt \
	    LOGS="$(LOGS)/1_synth.log $(LOGS)/3_3_place_gp.log" $(LAYOUT_TOOL) flow/checks.tcl

place: $(BUILD)/placed.def
$(BUILD)/placed.def: $(BUILD)/global_place.def
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	ODB=$(RESULTS)/3_6_place_repair_timing.odb DEF=$@ VERILOG=$(BUILD)/placed.v $(LAYOUT_TOOL) flow/export.tcl
	ODB=$(RESULTS)/3_6_place_repair_timing.odb SDC=$(RESULTS)/3_place.sdc REPORT=$(BUILD)/placed.rpt \
	    LOGS="$(LOGS)/3_4_place_resized.log $(LOGS)/3_6_place_repair_timing.log" LEGAL=1 $(LAYOUT_TOOL) flow/checks.tcl

# clock tree, then timing repair against the port budgets of the built tree
cts: $(BUILD)/cts.def
$(BUILD)/cts.def: $(STAMPS)/cts.sum
	$(ORFS) do-4_1_cts do-4_cts
	ODB=$(RESULTS)/4_cts.odb DEF=$@ VERILOG=$(BUILD)/cts.v $(LAYOUT_TOOL) flow/export.tcl

# global route with repair, detailed route with antenna repair, fill cells
route: $(BUILD)/routed.def
$(BUILD)/routed.def: $(STAMPS)/route.sum
	$(ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	ODB=$(RESULTS)/5_route.odb DEF=$@ $(LAYOUT_TOOL) flow/export.tcl

# final database, netlist, parasitics and the merged GDS that sign-off reads
FINAL_DEF     := $(RESULTS)/6_final.def
FINAL_NETLIST := $(RESULTS)/6_final.v
FINAL_GDS     := $(RESULTS)/6_final.gds
finish: $(FINAL_GDS)
$(FINAL_GDS): $(BUILD)/routed.def
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds

$(BUILD)/global_place.v: $(BUILD)/global_place.def ;
$(BUILD)/placed.v: $(BUILD)/placed.def ;
$(BUILD)/cts.v: $(BUILD)/cts.def ;

# checks on the placed design
PLACED_DEF ?= $(BUILD)/placed.def
CHECK_FLOORPLAN_DEF ?= $(BUILD)/floorplan.def
check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan $(CHECK_FLOORPLAN_DEF) \
	    --config flow/config.mk --pin-order flow/pin_order.cfg --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)

# cell area that layout adds to the netlist, by kind of cell
layout-growth: $(FINAL_GDS)
	$(PYTHON) scripts/layout_growth.py --liberty $(SLOW_LIB) --synth $(NETLIST) --layout $(RESULTS)/6_final.v

picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/placed.def
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture.log 2>&1

layout-picture: runs/layout.png
runs/layout.png: $(FINAL_GDS)
	DEF=$(FINAL_DEF) IMAGE=$(BUILD)/layout.png QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/layout_picture.tcl \
	    > $(BUILD)/layout_picture.log 2>&1
	convert $(BUILD)/layout.png -resize 800x -colors 64 PNG8:$@

check-floorplan-test:
	$(PYTHON) tests/check_floorplan_test.py

revision-checks-test:
	$(PYTHON) tests/revision_checks_test.py

spare-checks-test:
	$(PYTHON) tests/spare_checks_test.py

setup-gap-test:
	$(PYTHON) tests/setup_gap_test.py

SIGNOFF_CONFIG ?= signoff/pantin_cgp.toml
EARLY_DEF ?= $(BUILD)/placed.def
early: $(EARLY_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF)

FLOW_NETLIST ?= $(BUILD)/placed.v
equivalence: $(FLOW_NETLIST)
	$(EQUIV_CHECK) --netlist $(FLOW_NETLIST) --work $(BUILD)/equivalence

# the CI flow stops at global placement
ci-flow:
	$(MAKE) global-place
	$(MAKE) check-floorplan PLACED_DEF=$(BUILD)/global_place.def
	$(MAKE) equivalence FLOW_NETLIST=$(BUILD)/global_place.v
	$(MAKE) early EARLY_DEF=$(BUILD)/global_place.def

# every result from the netlist to GDS, then the sign-off run and the own checks. Each runs even if
# an earlier one failed, and the target fails if any did. The floorplan check reads the routed DEF,
# because the final DEF is written without the keep-out's routing blockages.
SIGNOFF_OUT ?= build/so_full
# SIGNOFF_FLAGS=--release gives the release bars. The views and their check follow both runs.
SIGNOFF_FLAGS ?=
signoff:
	status=0; \
	$(MAKE) signoff-base || status=1; \
	$(MAKE) wear-signoff || status=1; \
	$(MAKE) eco1-signoff || status=1; \
	$(MAKE) g140-signoff || status=1; \
	$(MAKE) views check-views || status=1; \
	exit $$status

signoff-base: $(FINAL_GDS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) -j $(NUM_CORES) || status=1; \
	$(MAKE) -f tools/checks.mk scan-shift SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) -f tools/checks.mk xprop || status=1; \
	$(MAKE) -f checks/checks.mk clock-tree CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(RESULTS)/6_final.spef || status=1; \
	$(MAKE) check-floorplan PLACED_DEF=$(BUILD)/routed.def || status=1; \
	$(MAKE) pair-select-bench || status=1; \
	exit $$status

# hand-off views of the four levels under build/views, from the final layouts and the sign-off runs'
# parasitics, and the check that each revision's views match the base's
VIEW_TOOLS = $(MAKE) --no-print-directory -f flow/handoff/views.mk LAYOUT_TOOL="$(LAYOUT_TOOL)"
.PHONY: views check-views
views:
	$(VIEW_TOOLS) VIEWS=build/views/base RESULTS=$(RESULTS) SIGNOFF=$(SIGNOFF_OUT)
	$(VIEW_TOOLS) VIEWS=build/views/wear RESULTS=$(WEAR_ECO_RESULTS) SIGNOFF=$(WEAR_SIGNOFF_OUT) SPARES=1
	$(VIEW_TOOLS) VIEWS=build/views/eco1 RESULTS=$(ECO1_RESULTS) SIGNOFF=$(ECO1_SIGNOFF_OUT) SPARES=1 \
	    USED=$(abspath $(ECO1_PLAN))/spares_used.csv
	CORE_PERIOD=$(G140_PERIOD) $(VIEW_TOOLS) VIEWS=build/views/g140 RESULTS=$(G140_ECO_RESULTS) \
	    SIGNOFF=$(G140_SIGNOFF_OUT) SPARES=1

# each check runs even if an earlier one failed; check_abstract.py holds both revisions' abstracts to what
# the top level relies on (TopMetal2, keep-out, supply pins, OVERLAP)
check-views:
	status=0; \
	for revision in wear eco1 g140; do \
	    $(PYTHON) scripts/compare_views.py --base build/views/base --revision build/views/$$revision || status=1; \
	    $(PYTHON) scripts/compare_layouts.py --base build/views/base/pantin_cgp.def \
	        --revision build/views/$$revision/pantin_cgp.def || status=1; \
	done; \
	$(PYTHON) scripts/check_abstract.py --views build/views/base build/views/wear build/views/eco1 build/views/g140 \
	    --config flow/config.mk \
	    --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef) || status=1; \
	$(PYTHON) scripts/check_spares.py --list build/views/wear/spares.csv --inserted $(WEAR)/global_place.def \
	    --def build/views/wear/pantin_cgp.def --floorplan $(WEAR)/floorplan.def --config eco/wear_config.mk \
	    --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef) \
	    --slack $(WEAR_SIGNOFF_OUT)/timing/func/slow_1p08V_125C/sta.tsv --platform $(PLATFORM_DIR) \
	    --also '^u_pair_select\.pair_widths' '^u_matcher\.result_width' || status=1; \
	$(PYTHON) scripts/check_spares.py --list build/views/eco1/spares.csv --inserted $(WEAR)/global_place.def \
	    --def build/views/eco1/pantin_cgp.def --floorplan $(WEAR)/floorplan.def --config eco/wear_config.mk \
	    --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef) \
	    --used $(ECO1_PLAN)/spares_used.csv || status=1; \
	$(PYTHON) scripts/check_spares.py --list build/views/g140/spares.csv --inserted $(G140)/global_place.def \
	    --def build/views/g140/pantin_cgp.def --floorplan $(G140)/floorplan.def --config eco/wear_config.mk \
	    --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef) \
	    --slack $(G140_SIGNOFF_OUT)/timing/func/slow_1p08V_125C/sta.tsv --platform $(PLATFORM_DIR) \
	    --also '^u_pair_select\.pair_widths' '^u_matcher\.result_width' --at-most full=51 logic=143 || status=1; \
	exit $$status

# the DRC deck's extra rules on the base's, the wear revision's and the grade's final GDS, which a release
# run of this size leaves out. Each runs once, with --only drc and an output folder of its own; make -j3
# drc-extra runs them side by side.
DRC_EXTRA_OUT ?= build/so_drc_extra
.PHONY: drc-extra drc-extra-base drc-extra-wear drc-extra-grade
drc-extra: drc-extra-base drc-extra-wear drc-extra-grade
drc-extra-base: $(FINAL_GDS)
	signoff run signoff/pantin_cgp_drc_extra.toml --only drc -j $(NUM_CORES) --out $(DRC_EXTRA_OUT)/base
drc-extra-wear: $(WEAR_FINAL_GDS)
	signoff run signoff/pantin_cgp_wear_drc_extra.toml --only drc -j $(NUM_CORES) --out $(DRC_EXTRA_OUT)/wear
drc-extra-grade: $(G140_FINAL_GDS)
	signoff run signoff/pantin_cgp_140_drc_extra.toml --only drc -j $(NUM_CORES) --out $(DRC_EXTRA_OUT)/grade

clean:
	rm -rf $(BUILD)

FORCE:

# simulation and testbench targets (sim, bench, cases, model-test) follow

include tools/checks.mk
include checks/checks.mk

.PHONY: model-test cases bench pair-select-bench function ci
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) tb/gen_cases.py
	$(PYTHON) tb/pair_cases.py

# tb/run.sh runs the eight runs of tb/gen_cases.py unless others are named
BENCH_RUNS := workload latency resets pairing geometry sets queue registers held_pause pair_order
bench:
	sh tb/run.sh $(BENCH_RUNS)

# the pair selector's unit testbench on the RTL of a level's sources (tb/README.rst)
UNIT_ROOT ?= .
UNIT_WORK ?= build/unit/base
pair-select-bench:
	sh tb/pair_select.sh $(UNIT_ROOT) $(UNIT_WORK)

# sign-off's function group on the RTL: lock, design, bench runs, coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/function

# the wear revision's sources, design and bench in CI, and the early check on its synthesized netlist
wear-ci: wear-src $(WEAR_NETLIST)
	signoff run $(WEAR_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/wear_ci
	signoff run $(WEAR_CONFIG) --early $(WEAR_NETLIST)
	$(MAKE) wear-bench
	$(MAKE) pair-select-bench UNIT_ROOT=$(WEAR_SRC) UNIT_WORK=build/unit/wear

# what CI runs on every landing
ci: model-test check-floorplan-test revision-checks-test spare-checks-test setup-gap-test function pair-select-bench ci-flow cells \
    xprop wear-ci eco1-ci \
    g140-ci
	$(MAKE) scan-shift SCAN_NETLIST=$(BUILD)/global_place.v
