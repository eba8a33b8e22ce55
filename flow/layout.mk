# Layout stages

PD_DIR := $(BUILD_DIR)/pd
# A run on a copy of the netlist gives PD_NETLIST on the command line.
PD_NETLIST ?= $(SYNTH_NETLIST)
PD_COMMON := flow/settings.tcl flow/common.tcl flow/extract.tcl
PD_PLACED := $(PD_DIR)/6_detail_place
PD_PICTURE := $(PD_DIR)/$(TOP).png
PD_SETTINGS = $(TOP) $(PDK_ROOT) $(FLOW_HOME) $(LAYOUT_VERSION)

# The placed design is what CI holds to the floorplan, sign-off's early checks
# and equivalence with the RTL.
EARLY_INPUT := $(PD_PLACED).def
EARLY_OUT := $(PD_DIR)/early
EQUIV_NETLIST := $(PD_PLACED).v
EQUIV_SCAN := 1

.PHONY: floorplan place clock-tree global-route route layout views layout-check route-check layout-ci picture clean-pd

# A stage is redone when its stamp changes: the hash of its scripts, the
# stamp of the stage before it and any further inputs.
# layout_stage NAME SCRIPT PREVIOUS INPUTS
define layout_stage
$(PD_DIR)/$(1).stamp: FORCE $(if $(3),$(PD_DIR)/$(3).stamp) $(4)
	$$(call stamp,flow/$(2).tcl $(PD_COMMON) $(if $(3),$(PD_DIR)/$(3).stamp) $(4),$$(PD_SETTINGS))

$(PD_DIR)/$(1).odb: private export PD_DIR := $(PD_DIR)
$(PD_DIR)/$(1).odb: private export NETLIST := $(PD_NETLIST)
$(PD_DIR)/$(1).odb: private export FUNC_SDC := $(SDC_FUNC)
$(PD_DIR)/$(1).odb: private export THREADS := $(THREADS)
$(PD_DIR)/$(1).odb: private export STAGE := $(1)
$(PD_DIR)/$(1).odb: private export PREVIOUS_STAGE := $(3)
$(PD_DIR)/$(1).odb: $(PD_DIR)/$(1).stamp | $(if $(3),$(PD_DIR)/$(3).odb)
	$$(LAYOUT) -exit -log $(PD_DIR)/$(1).log flow/$(2).tcl

$(PD_DIR)/$(1).def $(PD_DIR)/$(1).v: $(PD_DIR)/$(1).odb ;
endef

$(eval $(call layout_stage,1_floorplan,floorplan,,$(PD_NETLIST) $(SDC_FUNC) $(SDC_HELPER_DIR)/sdc.tcl flow/trunk_plan.tcl))
$(eval $(call layout_stage,2_grid,grid,1_floorplan))
$(eval $(call layout_stage,3_scan_swap,scan_swap,2_grid))
$(eval $(call layout_stage,4_global_place,global_place,3_scan_swap))
$(eval $(call layout_stage,5_scan_stitch,scan_stitch,4_global_place))
$(eval $(call layout_stage,6_detail_place,detail_place,5_scan_stitch))
$(eval $(call layout_stage,7_clock_tree,clock_tree,6_detail_place,flow/trunk_plan.tcl))
# Options of the tree builder that the tool layer gives (LAYOUT_TREE_OPTIONS).
# Target variables here are private, so that the stages before do not
# inherit them.
$(PD_DIR)/7_clock_tree.stamp: private PD_SETTINGS += $(LAYOUT_TREE_OPTIONS)
$(PD_DIR)/7_clock_tree.odb: private export TREE_OPTIONS := $(LAYOUT_TREE_OPTIONS)
$(eval $(call layout_stage,8_global_route,global_route,7_clock_tree))
$(eval $(call layout_stage,9_detail_route,detail_route,8_global_route))
$(eval $(call layout_stage,10_eco,eco,9_detail_route))
# The second round repairs hold in the shift mode, where clk_scan times the
# paths between the clk_core and clk_reg registers.
$(eval $(call layout_stage,11_eco_shift,eco,10_eco,$(SDC_SHIFT)))
$(PD_DIR)/11_eco_shift.odb: private export MODE_SDC := $(SDC_SHIFT)
$(eval $(call layout_stage,final,final,11_eco_shift))

# GDS
# The DEF's vias are named after the flow platform's technology LEF, so the
# merge reads that LEF, and the kit's GDS for the cells and SRAMs.
PD_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
PD_LEFS = $(PD_PLATFORM)/lef/sg13g2_tech.lef $(PD_PLATFORM)/lef/sg13g2_stdcell.lef $(KIT_SRAM_LEFS)
PD_GDS_INPUTS = $(KIT_CELL_GDS) $(KIT_SRAM_GDS)

$(PD_DIR)/gds.stamp: FORCE $(PD_DIR)/final.stamp
	$(call stamp,flow/merge_gds.py $(PD_DIR)/final.stamp $(PD_LEFS) $(PD_GDS_INPUTS) $(PD_PLATFORM)/sg13g2.map,$(TOP))

$(PD_DIR)/final.gds: $(PD_DIR)/gds.stamp | $(PD_DIR)/final.def
	klayout -zz -r flow/merge_gds.py -rd def_file=$(PD_DIR)/final.def -rd out=$@ -rd top=$(TOP) \
	  -rd lefs="$(PD_LEFS)" -rd gds="$(PD_GDS_INPUTS)" -rd map_file=$(PD_PLATFORM)/sg13g2.map \
	  2>&1 | tee $(PD_DIR)/final.gds.log

# Hand-off views
VIEWS_DIR := $(PD_DIR)/views
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
VIEW_FILES = $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_chains.txt \
  $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib) $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.spef) \
  $(VIEW_MODES:%=$(VIEWS_DIR)/$(TOP)_%.sdc) $(VIEWS_DIR)/trunk_plan.rst $(VIEWS_DIR)/trunk_report.rst
VIEW_ENV = PD_DIR=$(PD_DIR) VIEWS_DIR=$(VIEWS_DIR) THREADS=$(THREADS)

$(PD_DIR)/views.stamp: FORCE $(PD_DIR)/final.stamp
	$(call stamp,flow/views.tcl $(PD_COMMON) flow/trunk_plan.tcl scripts/trunk_report.tcl scripts/clock_view.tcl \
	  $(PD_DIR)/final.stamp $(SDC_FILES),$(PD_SETTINGS))

$(VIEWS_DIR)/$(TOP).gds: $(PD_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).lef: $(PD_DIR)/views.stamp | $(PD_DIR)/final.odb
	@mkdir -p $(@D)
	$(VIEW_ENV) VIEW=abstract $(LAYOUT) -exit -log $@.log flow/views.tcl

$(VIEWS_DIR)/$(TOP).v: $(PD_DIR)/views.stamp | $(PD_DIR)/final.v
	@mkdir -p $(@D)
	cp $(PD_DIR)/final.v $@

$(VIEWS_DIR)/$(TOP)_chains.txt: $(PD_DIR)/views.stamp | $(PD_DIR)/final.odb
	@mkdir -p $(@D)
	$(VIEW_ENV) VIEW=chains $(LAYOUT) -exit -log $@.log flow/views.tcl

# Both corners come from one extraction, the one that sign-off makes.
$(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.spef) &: $(PD_DIR)/views.stamp | $(PD_DIR)/final.def
	@mkdir -p $(@D)
	EXTRACT_DEF=$(PD_DIR)/final.def EXTRACT_SPEFS="$(foreach corner,$(VIEW_CORNERS),$(corner) $(VIEWS_DIR)/$(TOP)_$(corner).spef)" \
	  THREADS=$(THREADS) openroad -no_splash -exit flow/extract.tcl 2>&1 | tee $(VIEWS_DIR)/parasitics.log

# Clock arrival at the port registers, for one mode (the stem's first word)
# at one corner. The files stay, since they name the reference pins.
.PRECIOUS: $(VIEWS_DIR)/arrival_%.txt
$(VIEWS_DIR)/arrival_%.txt: VIEW_MODE = $(word 1,$(subst _, ,$*))
$(VIEWS_DIR)/arrival_%.txt: $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.spef) | $(PD_DIR)/final.odb
	$(VIEW_ENV) VIEW=arrival VIEW_MODE=$(VIEW_MODE) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  VIEW_SDC=$(filter %/$(VIEW_MODE).sdc,$(SDC_FILES)) $(LAYOUT) -exit -log $@.log flow/views.tcl

$(VIEWS_DIR)/$(TOP)_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/arrival_%_$(corner).txt)
	$(VIEW_ENV) VIEW=constraints VIEW_MODE=$* VIEW_SDC=$(filter %/$*.sdc,$(SDC_FILES)) \
	  $(LAYOUT) -exit -log $@.log flow/views.tcl

# The timing models take the integration SDC of func without its driving cells.
$(VIEWS_DIR)/model.sdc: $(VIEWS_DIR)/$(TOP)_func.sdc
	grep -v '^ *set_driving_cell' $< > $@

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/model.sdc $(VIEWS_DIR)/$(TOP)_%.spef | $(PD_DIR)/final.odb
	$(VIEW_ENV) VIEW=timing VIEW_CORNER=$* VIEW_SDC=$< $(LAYOUT) -exit -log $@.log flow/views.tcl

$(VIEWS_DIR)/trunk_plan.rst: $(PD_DIR)/views.stamp
	@mkdir -p $(@D)
	$(VIEW_ENV) VIEW=trunk $(LAYOUT) -exit -log $@.log flow/views.tcl

# A gate that misses its plan is a row of the report and does not stop the
# views. A report that was not written does.
$(VIEWS_DIR)/trunk_report.rst: $(VIEWS_DIR)/$(TOP)_slow.spef | $(PD_DIR)/final.odb
	rm -f $@
	CHECK_DB=$(PD_DIR)/final.odb CHECK_SDC=$(SDC_FUNC) CHECK_CORNER=slow CHECK_SPEF=$< CHECK_REPORT=$@ \
	  THREADS=$(THREADS) $(LAYOUT) -exit -log $@.log scripts/trunk_report.tcl || test -s $@

floorplan: $(PD_DIR)/1_floorplan.odb
place: $(PD_PLACED).odb
clock-tree: $(PD_DIR)/7_clock_tree.odb
global-route: $(PD_DIR)/8_global_route.odb
route: $(PD_DIR)/9_detail_route.odb
layout: $(PD_DIR)/final.def $(PD_DIR)/final.gds $(PD_PICTURE) route-check
views: $(VIEW_FILES)

$(PD_DIR)/check.pass: scripts/check_floorplan.tcl $(PD_COMMON) $(PD_PLACED).def
	CHECK_DEF=$(PD_PLACED).def openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(PD_DIR)/check.log
	touch $@

layout-check: $(PD_DIR)/check.pass

# The routed design is held to the same checks, and to the signal layers.
$(PD_DIR)/final_check.pass: scripts/check_floorplan.tcl $(PD_COMMON) $(PD_DIR)/final.def
	CHECK_DEF=$(PD_DIR)/final.def openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(PD_DIR)/final_check.log
	touch $@

route-check: $(PD_DIR)/final_check.pass

layout-ci: layout-check early

$(PD_DIR)/picture.stamp: FORCE $(PD_DIR)/final.stamp
	$(call stamp,flow/picture.py $(PD_DIR)/final.stamp $(PD_LEFS),$(TOP))

$(PD_PICTURE): $(PD_DIR)/picture.stamp | $(PD_DIR)/final.def
	klayout -zz -r flow/picture.py -rd def_file=$(PD_DIR)/final.def -rd out=$@ -rd top=$(TOP) -rd lefs="$(PD_LEFS)"

picture: $(PD_PICTURE)

clean-pd:
	rm -rf $(PD_DIR)
