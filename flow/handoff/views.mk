# hand-off views of one revision, from its final layout and its sign-off run's parasitics:
# make -f flow/handoff/views.mk VIEWS=DIR RESULTS=DIR SIGNOFF=DIR LAYOUT_TOOL=COMMAND [SPARES=1]
# SPARES=1 adds spares.csv, the spare cells found in the final database by their connections, less
# those that USED (a change's plan) lists
.SECONDEXPANSION:
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS  ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
CELLS_slow   := slow_1p08V_125C
CELLS_typ    := typ_1p20V_25C
CELLS_fast   := fast_1p32V_m40C
SRAMS_slow   := slow_1p08V_125C
SRAMS_typ    := typ_1p20V_25C
SRAMS_fast   := fast_1p32V_m55C
corner_libs   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELLS_$(1)).lib \
                $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_$(SRAMS_$(1)).lib)
PYTHON       ?= python3
TECH_LEF     ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS    ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)

.PHONY: views
views: $(if $(LAYOUT_TOOL),,$(error LAYOUT_TOOL is not set)) $(VIEWS)/pantin_cgp.gds $(VIEWS)/pantin_cgp.v $(VIEWS)/pantin_cgp.def $(VIEWS)/pantin_cgp.lef \
       $(foreach c,slow typ fast,$(VIEWS)/pantin_cgp_$(c).lib $(VIEWS)/pantin_cgp_$(c).spef) \
       $(VIEWS)/func.sdc $(VIEWS)/shift.sdc $(VIEWS)/pin_order.cfg $(if $(SPARES),$(VIEWS)/spares.csv)

$(VIEWS)/pantin_cgp.%: $(RESULTS)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/pin_order.cfg: flow/pin_order.cfg
	@mkdir -p $(@D)
	cp $< $@

# the abstract: the layout tool writes pins and bloated obstructions (pantin_cgp.lef.raw), and
# abstract_lef.py puts in the obstructions that the top level needs, from the final DEF: none on TopMetal2
# nor in the keep-out, TopMetal1 only over the block's shapes besides its pins, and OVERLAP for the footprint
$(VIEWS)/pantin_cgp.lef: $(RESULTS)/6_final.odb $(RESULTS)/6_final.def flow/handoff/views.tcl \
                         flow/handoff/abstract_lef.py flow/handoff/layout_shapes.py flow/config.mk
	@mkdir -p $(@D)
	LIBS="$(call corner_libs,typ)" ODB=$< VIEW=lef OUT=$@.raw $(LAYOUT_TOOL) flow/handoff/views.tcl > $(@D)/lef.log 2>&1 \
	    || (tail -20 $(@D)/lef.log; exit 1)
	$(PYTHON) flow/handoff/abstract_lef.py --raw $@.raw --def $(RESULTS)/6_final.def --config flow/config.mk \
	    --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEFS) -o $@ >> $(@D)/lef.log 2>&1 || (tail -20 $(@D)/lef.log; exit 1)

$(VIEWS)/pantin_cgp_%.spef: $(SIGNOFF)/parasitics/$$(CELLS_$$*).spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/nodrive.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/pantin_cgp_%.lib: $(RESULTS)/6_final.odb $(VIEWS)/pantin_cgp_%.spef $(VIEWS)/nodrive.sdc flow/handoff/views.tcl
	LIBS="$(call corner_libs,$*)" ODB=$< VIEW=lib CORNER=$* SPEF=$(VIEWS)/pantin_cgp_$*.spef SDC=$(VIEWS)/nodrive.sdc \
	    OUT=$@ $(LAYOUT_TOOL) flow/handoff/views.tcl > $(@D)/lib_$*.log 2>&1 || (tail -20 $(@D)/lib_$*.log; exit 1)

$(VIEWS)/spares.csv: $(RESULTS)/6_final.odb flow/handoff/views.tcl
	@mkdir -p $(@D)
	ODB=$< VIEW=spares OUT=$@ USED=$(USED) LIBS="$(call corner_libs,typ)" $(LAYOUT_TOOL) flow/handoff/views.tcl > $(@D)/spares.log 2>&1 \
	    || (tail -20 $(@D)/spares.log; exit 1)
