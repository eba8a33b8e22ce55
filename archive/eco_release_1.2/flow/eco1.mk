# Release 1.2 functional ECO on the routed 1.1 database
# Included by flow/layout.mk at the ECO level, where PD_DIR, SYN_DIR and the
# synthesized netlist are the patched design's and ECO_BASE is the 1.1 build.

ECO_BASE ?= build
ECO_START := $(ECO_BASE)/pd/final
PD_COMMON += flow/eco_settings.tcl flow/extraction.tcl

# CI takes the patched netlist to the early checks and to the proof, since
# this level has no placement of its own before the patch.
EARLY_INPUT := $(SYNTH_NETLIST)
EARLY_OUT := $(SYN_DIR)/early
EQUIV_NETLIST := $(SYNTH_NETLIST)
EQUIV_SCAN := 0
# The ECO'd netlist keeps the 1.1 synthesis's logic outside the patch, so the
# proof takes the 1.1 synthesis stages as hints as well.
EQUIV_STAGES := $(SYNTH_STAGES) $(ECO_BASE)/syn/stages

# The logic that the 1.1 database lacks: the cones of the changed and new
# registers, from the patched netlist against the database's own
ECO_DIFF := $(PD_DIR)/eco_diff
ECO_DIFF_INPUTS = flow/eco_diff.py $(SYNTH_NETLIST) $(ECO_START).v $(ECO_START).def \
  $(PD_PLATFORM)/lef/sg13g2_stdcell.lef $(KIT_SRAM_LEFS) $(KIT_CELL_SLOW_LIB)

$(ECO_DIFF).stamp: FORCE $(ECO_START).stamp $(SYNTH_NETLIST)
	$(call stamp,$(ECO_DIFF_INPUTS) $(ECO_START).stamp,$(TOP) $(ECO_DIFF_OPTIONS))

# Random patterns miss a change that shows only on one sync word, count or
# address (64 registers of run 017), so every endpoint that they pass is
# proved by ABC as well, and so is every existing net that a cone takes as it
# is. A node left undecided after the conflict limit counts as changed.
# Cut points are tried nearest first to their endpoints in the database's
# placement, and complemented nets count as well, through a new inverter.
ECO_ABC := yosys-abc
ECO_REACH := $(shell sed -n 's/^set eco_reach_limit //p' flow/eco_settings.tcl)
ECO_DIFF_OPTIONS := --abc $(ECO_ABC) --conflicts 10000 --complements --reach $(ECO_REACH)

$(ECO_DIFF).tcl: $(ECO_DIFF).stamp | $(ECO_START).v $(ECO_START).def
	python3 flow/eco_diff.py --old $(ECO_START).v --new $(SYNTH_NETLIST) --def $(ECO_START).def \
	  --lef $(PD_PLATFORM)/lef/sg13g2_stdcell.lef $(KIT_SRAM_LEFS) --liberty $(KIT_CELL_SLOW_LIB) \
	  $(ECO_DIFF_OPTIONS) --report $(ECO_DIFF).rpt --data $@ | tee $(ECO_DIFF).log

# The patch stage starts from the 1.1 database, which only the 1.1 level
# builds.
$(eval $(call layout_stage,1_patch,eco_patch,,$(ECO_DIFF).stamp flow/eco_clock.tcl flow/eco_reach.tcl))
$(PD_DIR)/1_patch.odb: private export ECO_START := $(ECO_START).odb
$(PD_DIR)/1_patch.odb: private export ECO_DIFF := $(ECO_DIFF).tcl
$(PD_DIR)/1_patch.odb: $(ECO_DIFF).tcl | $(ECO_START).odb

$(eval $(call layout_stage,2_route,eco_route,1_patch))

# Timing rounds. The 1.1 flow's round left the patch's cones 0.95 ns short at
# the slow corner, also when run twice, with weak cells driving nets of
# 0.15 pF and more, so the functional rounds let repair spend more area, on
# the patch's cells alone (flow/eco_round.tcl). The later ones act only if
# the one before leaves a violation. Beside the free clock tracks the second
# round still ended 0.106 ns short on a path of 1.1 cells, so there is a
# third. The shift round is the same, since repair in the 1.1 flow's own
# round shifted two 1.1 cells there (run 018).
$(eval $(call layout_stage,3_eco,eco_round,2_route,flow/eco.tcl))
$(eval $(call layout_stage,4_eco_again,eco_round,3_eco,flow/eco.tcl))
$(eval $(call layout_stage,4_eco_last,eco_round,4_eco_again,flow/eco.tcl))
$(eval $(call layout_stage,5_eco_shift,eco_round,4_eco_last,flow/eco.tcl $(SDC_SHIFT)))
$(PD_DIR)/5_eco_shift.odb: private export MODE_SDC := $(SDC_SHIFT)
$(eval $(call layout_stage,final,final,5_eco_shift))

# The frozen table of the level's sign-off and its goals on the change's size
# come from the patch stage's report and the rounds' resize budget, before
# routing and the timing rounds. Once the rounds have run, the table also
# names the release 1.1 cells that they resized or shifted. ECO_RUN names the
# run in the file's header.
ECO_CHANGES := $(PD_DIR)/5_eco_shift.base_changes

.PHONY: frozen-table
frozen-table: $(PD_DIR)/1_patch.odb
	@test -n '$(ECO_RUN)' || { echo "FAIL name the run: make eco-frozen-table ECO_RUN=..."; exit 1; }
	python3 scripts/eco_frozen.py --report $(PD_DIR)/1_patch.rpt --settings flow/eco_settings.tcl \
	  $(if $(wildcard $(ECO_CHANGES)),--changes $(ECO_CHANGES)) --run '$(ECO_RUN)' --out signoff/$(LEVEL).frozen.toml
