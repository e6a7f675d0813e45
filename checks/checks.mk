# clock insertion and skew of a placed or clock-tree layout, at the slow corner
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS   ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
CLOCK_DEF     ?= build/flow/placed.def
CLOCK_SPEF    ?=
CLOCK_TARGETS ?= clk 2.2 0.25
# the grade: capture delay band low and high, port registers bound, in ns
CLOCK_GROUPS  ?=
CLOCK_REPORT  ?= build/checks/clock_tree.rpt

.PHONY: clock-tree
clock-tree:
	@mkdir -p $(dir $(CLOCK_REPORT))
	DEF=$(CLOCK_DEF) SPEF=$(CLOCK_SPEF) SDC=constraints/func.sdc RC_SETUP=$(PLATFORM_DIR)/setRC.tcl \
	LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)" \
	LIBERTY="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)" \
	CLOCK_TARGETS="$(CLOCK_TARGETS)" CLOCK_GROUPS="$(CLOCK_GROUPS)" $(if $(CORE_PERIOD),CORE_PERIOD=$(CORE_PERIOD)) timeout 900 openroad -exit -no_init -threads 4 checks/clock_tree.tcl > $(CLOCK_REPORT) 2>&1; \
	status=$$?; grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' $(CLOCK_REPORT); \
	if [ $$status -ne 0 ] || ! tail -1 $(CLOCK_REPORT) | grep -q '^clock_tree: PASS'; then echo "clock_tree: FAIL (exit $$status)"; exit 1; fi
