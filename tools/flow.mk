# Tool command lines and the kit's views. Stages call these, so a change of
# tools stays in this file.

THREADS        ?= 8
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SDC_HELPER_DIR ?= /opt/signoff

TECH_LEF        := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF        := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACROS          := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
MACRO_LEFS      := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
MACRO_LIBS_SLOW := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
CELL_LIB_FAST   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_LIBS_FAST := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
CELL_GDS        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS       := $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
LAYER_TECH      := $(PLATFORM_DIR)/sg13g2.lyt
RC_RULES        := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
KIT_VIEWS       := $(TECH_LEF) $(CELL_LEF) $(CELL_LIB_SLOW) $(MACRO_LEFS) $(MACRO_LIBS_SLOW)
FAST_VIEWS      := $(CELL_LIB_FAST) $(MACRO_LIBS_FAST)
CELL_LIB_TYP    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LIBS_TYP  := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

export THREADS PLATFORM_DIR TECH_LEF CELL_LEF CELL_LIB_SLOW MACRO_LEFS MACRO_LIBS_SLOW SDC_HELPER_DIR
export CELL_LIB_FAST MACRO_LIBS_FAST CELL_LIB_TYP MACRO_LIBS_TYP CELL_GDS MACRO_GDS LAYER_TECH RC_RULES

TOOL_VERSIONS = $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1; eqcheck --version 2>&1 | head -1)

# synthesis: tools/synth.tcl reads its settings from the environment
run_synthesis = gatesyn tools/synth.tcl

# the synthesis log's closing line of cells, area and estimated slack
synthesis_summary = grep -h "FLOW-040" $(1)

# layout: one script a stage, ending with an error code on any Tcl error
run_layout = laypnr -exit $(1)

# equivalence of the last netlist of the flow with the RTL
run_equivalence = python3 tools/equiv.py

# floorplan, scan and skew checks, in the layout tool
run_check = laypnr -exit $(1)

# project scripts: scan shift simulation of a netlist, four-state reset
# simulation of the RTL
run_scan_sim = bash tools/scan_sim.sh
run_xcheck = bash tools/xcheck_sim.sh

# one run of the bench on the RTL
run_sim = bash tools/bench_sim.sh
