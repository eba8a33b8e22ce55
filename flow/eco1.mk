# Release 1.2 functional ECO on the routed 1.1 database
# Included by flow/layout.mk at the ECO level, where PD_DIR, SYN_DIR and the
# synthesized netlist are the patched design's and ECO_BASE is the 1.1 build.

ECO_BASE ?= build
ECO_START := $(ECO_BASE)/pd/final
PD_COMMON += flow/eco_settings.tcl

# CI takes the patched netlist to the early checks and to the proof, since
# this level has no placement of its own before the patch.
EARLY_INPUT := $(SYNTH_NETLIST)
EARLY_OUT := $(SYN_DIR)/early
EQUIV_NETLIST := $(SYNTH_NETLIST)
EQUIV_SCAN := 0

# The logic that the 1.1 database lacks: the cones of the changed and new
# registers, from the patched netlist against the database's own
ECO_DIFF := $(PD_DIR)/eco_diff
ECO_DIFF_INPUTS = flow/eco_diff.py $(SYNTH_NETLIST) $(ECO_START).v $(PD_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(KIT_SRAM_LEFS) $(KIT_CELL_SLOW_LIB)

$(ECO_DIFF).stamp: FORCE $(ECO_START).stamp
	$(call stamp,$(ECO_DIFF_INPUTS) $(ECO_START).stamp,$(TOP))

$(ECO_DIFF).tcl: $(ECO_DIFF).stamp | $(SYNTH_NETLIST) $(ECO_START).v
	python3 flow/eco_diff.py --old $(ECO_START).v --new $(SYNTH_NETLIST) \
	  --lef $(PD_PLATFORM)/lef/sg13g2_stdcell.lef $(KIT_SRAM_LEFS) --liberty $(KIT_CELL_SLOW_LIB) \
	  --report $(ECO_DIFF).rpt --data $@ | tee $(ECO_DIFF).log

# The patch stage starts from the 1.1 database, which only the 1.1 level
# builds.
$(eval $(call layout_stage,1_patch,eco_patch,,$(ECO_DIFF).stamp))
$(PD_DIR)/1_patch.odb: private export ECO_START := $(ECO_START).odb
$(PD_DIR)/1_patch.odb: private export ECO_DIFF := $(ECO_DIFF).tcl
$(PD_DIR)/1_patch.odb: $(ECO_DIFF).tcl | $(ECO_START).odb

$(eval $(call layout_stage,2_route,eco_route,1_patch))

# The timing rounds of the 1.1 flow, unchanged, in both modes
$(eval $(call layout_stage,3_eco,eco,2_route))
$(eval $(call layout_stage,4_eco_shift,eco,3_eco,$(SDC_SHIFT)))
$(PD_DIR)/4_eco_shift.odb: private export MODE_SDC := $(SDC_SHIFT)
$(eval $(call layout_stage,final,final,4_eco_shift))
