# saloum_sync build

TOP := saloum_sync
THREADS ?= 4

SRAM_MACROS := \
  RM_IHPSG13_2P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_512x16_c2_bm_bist \
  RM_IHPSG13_1P_64x64_c2_bm_bist

# The kit and the open flow's platform lie where the machine puts them, also
# for a run in an environment that does not name them.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Sources
DESIGN_JSON := design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))')
MODEL_DIR := $(shell python3 -c 'import json, os; print(os.path.dirname(json.load(open("$(DESIGN_JSON)"))["model"]))')
else
RTL_FILES := $(sort $(wildcard rtl/*.sv))
RTL_INCLUDES :=
MODEL_DIR := model
endif
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files found in design.json or rtl/)
endif
# LANES stays at the RTL's default, which the bench and sign-off also see
RTL_PARAMS :=
CLOCKS := clk_core clk_reg clk_scan
KEPT_WRAPPERS := clock_gate clock_mux sync_cell reset_sync

# Constraints
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT)
SDC_HELPER_DIR := /opt/signoff

# Results that the layout stages take
BUILD_DIR := build
SYN_DIR := $(BUILD_DIR)/syn
SYNTH_NETLIST := $(SYN_DIR)/$(TOP).v
SYNTH_STAGES := $(SYN_DIR)/stages

# EQUIV_NETLIST is the synthesized netlist until the layout stages name a later one. Set
# EQUIV_SCAN to 1 for a netlist with stitched chains.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_SCAN ?= 0
EQUIV_WALL ?= 7200
EQUIV_DIR := $(SYN_DIR)/equiv

# Sign-off on the synthesized netlist until the layout stages give a DEF
EARLY_INPUT ?= $(SYNTH_NETLIST)
EARLY_OUT ?= $(SYN_DIR)/early

.PHONY: all synth area equiv early clean-syn FORCE
all: synth

# Layout stages
-include flow/layout.mk

# Project checks of the targets that sign-off does not measure
include scripts/checks.mk
include scripts/views.mk
include scripts/cases.mk
include scripts/proofs.mk

# Stage stamps
# A stamp holds one hash of a stage's input files and settings. It is rewritten only when
# that hash changes, so a stage is redone for new content and never for new dates alone.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1) && printf '%s\n' '$(subst ','\'',$(2))'; } | sha256sum > $@.next
@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) $(SDC_FUNC) $(SDC_HELPER_DIR)/sdc.tcl tools/synth.tcl
SYNTH_SETTINGS = $(TOP) $(RTL_PARAMS) $(RTL_INCLUDES) $(KEPT_WRAPPERS) $(KIT_SLOW_LIBS) $(KIT_LEFS) $(SYNTH_VERSION)

$(SYN_DIR)/synth.stamp: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): export SYNTH_TOP = $(TOP)
$(SYNTH_NETLIST): export SYNTH_RTL = $(RTL_FILES)
$(SYNTH_NETLIST): export SYNTH_INCLUDES = $(RTL_INCLUDES)
$(SYNTH_NETLIST): export SYNTH_PARAMS = $(RTL_PARAMS)
$(SYNTH_NETLIST): export SYNTH_KEEP = $(KEPT_WRAPPERS)
$(SYNTH_NETLIST): export SYNTH_SDC = $(SDC_FUNC)
$(SYNTH_NETLIST): export SYNTH_SDC_DIR = $(SDC_HELPER_DIR)
$(SYNTH_NETLIST): export SYNTH_LIBS = $(KIT_SLOW_LIBS)
$(SYNTH_NETLIST): export SYNTH_LEFS = $(KIT_LEFS)
$(SYNTH_NETLIST): export SYNTH_OUT = $(SYN_DIR)
$(SYNTH_NETLIST): export SYNTH_THREADS = $(THREADS)
$(SYNTH_NETLIST): $(SYN_DIR)/synth.stamp
	rm -rf $@ $(SYNTH_STAGES)
	$(SYNTHESIZE) 2>&1 | tee $(SYN_DIR)/synth.log
	cat $(SYN_DIR)/summary.txt

synth: $(SYNTH_NETLIST)

# Synthesized area by unit, and by register group in the largest units
AREA_GROUPS := u_loop_filters u_pilot_estimator u_reg_file
$(SYN_DIR)/area_by_unit.txt: $(SYNTH_NETLIST) scripts/area_by_unit.py
	python3 scripts/area_by_unit.py --netlist $(SYNTH_NETLIST) --liberty $(KIT_SLOW_LIBS) \
	  $(addprefix --groups ,$(AREA_GROUPS)) > $@
	head -n 25 $@

area: $(SYN_DIR)/area_by_unit.txt

# Equivalence with the RTL
EQUIV_INPUTS = $(RTL_FILES) $(EQUIV_NETLIST) tools/equiv.tcl
EQUIV_SETTINGS = $(TOP) $(RTL_PARAMS) $(RTL_INCLUDES) $(CLOCKS) $(EQUIV_SCAN) $(KIT_SLOW_LIBS) $(SYNTH_VERSION) $(EQUIV_VERSION)

$(EQUIV_DIR).stamp: FORCE | $(EQUIV_NETLIST)
	$(call stamp,$(EQUIV_INPUTS),$(EQUIV_SETTINGS))

$(EQUIV_DIR)/pass: export PROVE_TOP = $(TOP)
$(EQUIV_DIR)/pass: export PROVE_RTL = $(RTL_FILES)
$(EQUIV_DIR)/pass: export PROVE_INCLUDES = $(RTL_INCLUDES)
$(EQUIV_DIR)/pass: export PROVE_PARAMS = $(RTL_PARAMS)
$(EQUIV_DIR)/pass: export PROVE_NETLIST = $(EQUIV_NETLIST)
$(EQUIV_DIR)/pass: export PROVE_STAGES = $(SYNTH_STAGES)
$(EQUIV_DIR)/pass: export PROVE_LIBS = $(KIT_SLOW_LIBS)
$(EQUIV_DIR)/pass: export PROVE_CLOCKS = $(CLOCKS)
$(EQUIV_DIR)/pass: export PROVE_SCAN = $(EQUIV_SCAN)
$(EQUIV_DIR)/pass: export PROVE_OUT = $(EQUIV_DIR)
$(EQUIV_DIR)/pass: export PROVE_THREADS = $(THREADS)
$(EQUIV_DIR)/pass: export PROVE_WALL = $(EQUIV_WALL)
$(EQUIV_DIR)/pass: export PROVE_REFERENCE_TOOL = $(SYNTH_TOOL)
$(EQUIV_DIR)/pass: export PROVE_TOOL = $(EQUIV_TOOL)
$(EQUIV_DIR)/pass: $(EQUIV_DIR).stamp $(SYNTH_NETLIST)
	$(PROVE) 2>&1 | tee $(EQUIV_DIR).log
	touch $@

equiv: $(EQUIV_DIR)/pass

# Constraints and taps against the sign-off limits
early: $(EARLY_INPUT)
	signoff run signoff/$(TOP).toml -D build=$(BUILD_DIR) --early $(EARLY_INPUT) --out $(EARLY_OUT)

clean-syn:
	rm -rf $(SYN_DIR)

# Continuous integration
# Each step runs even when an earlier one fails, and the last line counts them.
CI_STEPS := ci-model ci-function ci-lanes ci-place ci-floorplan ci-early ci-equiv

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m pytest -q -p no:cacheprovider $(MODEL_DIR)

ci-function:
	signoff run signoff/$(TOP).toml -D build=$(BUILD_DIR) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD_DIR)/ci/function

# The sign-off bench runs the default lane count only
ci-lanes: cases-lanes

ci-place: place

ci-floorplan: layout-check

ci-early: early

ci-equiv: equiv
