# Tool commands and kit views for the top Makefile

# Tools
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl
PROVE = tclsh tools/equiv.tcl
PROVE_MUTANT = tclsh tools/mutant.tcl
SIMULATE = $(SIM_TOOL) sim
LAYOUT = $(LAYOUT_TOOL)

# Four-state run of testbench $(1) from the file list $(2), without cell delays
SIMULATE_TB = $(SIMULATE) -nospecify --top $(1) -f $(2)

# A change of tool version redoes the stages that use it
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version 2>&1 | head -n 1)
EQUIV_VERSION = $(shell $(EQUIV_TOOL) --version 2>&1 | head -n 1)
LAYOUT_VERSION = $(shell $(LAYOUT_TOOL) -version 2>&1 | head -n 1)
SIM_VERSION = $(shell $(SIM_TOOL) --version 2>&1 | head -n 1)

# Kit
PDK_ROOT ?= /opt/pdk
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CELL_DIR := $(KIT_DIR)/sg13g2_stdcell
KIT_SRAM_DIR := $(KIT_DIR)/sg13g2_sram

KIT_TECH_LEF := $(KIT_CELL_DIR)/lef/sg13g2_tech.lef
KIT_CELL_LEF := $(KIT_CELL_DIR)/lef/sg13g2_stdcell.lef
KIT_CELL_GDS := $(KIT_CELL_DIR)/gds/sg13g2_stdcell.gds
KIT_CELL_VERILOG := $(KIT_CELL_DIR)/verilog/sg13g2_stdcell.v

KIT_CELL_SLOW_LIB := $(KIT_CELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_CELL_TYP_LIB := $(KIT_CELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_CELL_FAST_LIB := $(KIT_CELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# SRAM views follow the Makefile's SRAM_MACROS
KIT_SRAM_LEFS = $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM_DIR)/lef/$(macro).lef)
KIT_SRAM_GDS = $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM_DIR)/gds/$(macro).gds)
KIT_SRAM_VERILOG = $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM_DIR)/verilog/$(macro).v)
KIT_SRAM_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
KIT_SRAM_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
KIT_SRAM_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(KIT_SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# Standard cells first, because the first library sets the units
KIT_SLOW_LIBS = $(KIT_CELL_SLOW_LIB) $(KIT_SRAM_SLOW_LIBS)
KIT_TYP_LIBS = $(KIT_CELL_TYP_LIB) $(KIT_SRAM_TYP_LIBS)
KIT_FAST_LIBS = $(KIT_CELL_FAST_LIB) $(KIT_SRAM_FAST_LIBS)
KIT_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS)

# Tree builder
# Without a bound the builder trades skew for slack, which left 0.74 ns of skew below the
# pilot gate. 0.3 ns leaves room for the trunk's spread of gate arrivals.
LAYOUT_TREE_OPTIONS := -max_skew 0.3 -no_tree_balance
