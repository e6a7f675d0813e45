# synthesis
SYNTH_THREADS   ?= 4
SYNTH_DONT_USE  ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl?* \
                   sg13g2_ebufn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*
SYNTHESIZE       = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SRAM_MACROS="$(SRAM_MACROS)" \
                   SYNTH_SDC=$(SYNTH_SDC) PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/synth.tcl
SYNTH_SUMMARY    = grep -E "FLOW-040|PROOF-001"
# trial synthesis with each module kept, for the area per unit: $(UNIT_SYNTHESIZE) OUT FILES..
UNIT_SYNTHESIZE  = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SRAM_MACROS="$(SRAM_MACROS)" \
                   SYNTH_SDC=$(SYNTH_SDC) PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/unit_synth.tcl
UNIT_REPORT      = units.rpt

# place and route runs the open flow's scripts. The tree builder spends skew on timing unless a bound
# is given, so its skew is held to 150 ps, below the 250 ps target.
PNR_EXE         ?= /usr/local/bin/laypnr
PNR_CTS_ARGS    ?= -max_skew 0.15
FLOW_TOOL_VARS   = OPENROAD_EXE=$(PNR_EXE) CTS_TOOL_ARGS="$(PNR_CTS_ARGS)"
# the grade's settings, kept in its database from global placement on
G140_TOOL_VARS   = PRE_GLOBAL_PLACE_SKIP_IO_TCL=$(abspath tools/grade_settings.tcl)
# hold repair on a routed layout (eco/hold_eco.tcl): only the ends under the margin, and no other cell
# moves, so that the clock tree and the other wires stay as routed
PNR_ECO_REPAIR_ARGS ?= -hold_missed_only -skip_cell_moves -skip_placing_again

# equivalence of a flow netlist with the RTL, scan held off
EQUIV_LIBS       = $(SLOW_LIB) $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
EQUIV_CHECK      = $(PYTHON) tools/equiv.py --hints $(BUILD)/synth/stages $(BUILD)/synth/hints --lib $(EQUIV_LIBS) --rtl $(RTL) \
                   --threads $(NUM_CORES)

# simulation
SIMULATOR       ?= poppy

# the target by the tool's name
.PHONY: eqcheck
eqcheck: equivalence
