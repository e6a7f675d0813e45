# simulator runs of the checks
PYTHON        ?= python3
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS   ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
CHECK_SIM      = timeout 600 poppy sim --threads 4 --build-threads 4 --seed 1

.PHONY: scan-shift xprop

# scan shift through every chain of a stitched netlist, in four states from X
SCAN_NETLIST  ?= build/flow/placed.v
SCAN_FLOW_LOG ?= build/flow/orfs/logs/ihp-sg13g2/pantin_cgp/base/3_3_place_gp.log
SCAN_WORK     ?= build/checks/scan_shift
SCAN_LIBERTY   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

scan-shift:
	$(PYTHON) checks/scan_shift/scan_chains.py prepare --netlist $(SCAN_NETLIST) --liberty $(SCAN_LIBERTY) \
	    --flow-log $(SCAN_FLOW_LOG) --work $(SCAN_WORK)
	status=0; $(CHECK_SIM) -f $(SCAN_WORK)/files.f --top scan_shift_tb > $(SCAN_WORK)/sim.log 2>&1 || status=$$?; \
	$(PYTHON) checks/scan_shift/scan_chains.py judge --work $(SCAN_WORK) --exit-code $$status

# four-state reset of the RTL with idle inputs
XPROP_RTL     ?= rtl/cgp_pkg.sv $(filter-out %/cgp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
XPROP_WORK    ?= build/checks/xprop
XPROP_MODELS   = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(m).v) \
                 $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v checks/scan_shift/own_cells.v

xprop:
	@mkdir -p $(XPROP_WORK)
	@printf '%s\n' $(XPROP_RTL) $(XPROP_MODELS) checks/xprop/xprop_tb.sv > $(XPROP_WORK)/files.f
	$(CHECK_SIM) -f $(XPROP_WORK)/files.f --top xprop_tb +define+FUNCTIONAL > $(XPROP_WORK)/sim.log 2>&1; \
	status=$$?; grep '^XPROP\|ERROR' $(XPROP_WORK)/sim.log; \
	if [ $$status -eq 0 ] && grep -q '^XPROP PASS' $(XPROP_WORK)/sim.log; then echo "xprop: PASS"; \
	else echo "xprop: FAIL (simulator exit $$status, log $(XPROP_WORK)/sim.log)"; exit 1; fi
