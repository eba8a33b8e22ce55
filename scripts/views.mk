# Consistency of the hand-off views

# The views are no prerequisite, so that the check never starts a layout
# stage. A view that is missing fails its part.

VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEWS_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
VIEWS_CHECK_ENV = PD_DIR=$(PD_DIR) VIEWS_DIR=$(VIEWS_DIR) CHECK_OUT=$(VIEWS_CHECK_DIR) THREADS=$(THREADS) \
  SIGNOFF_REPORT=$(VIEWS_SIGNOFF_REPORT)
VIEWS_TIMING_CHECKS := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=check-views-$(mode)-%))
# The model parts compare with the port slack that the func parts write, so
# they come after them.
VIEWS_CHECKS := check-views-gds check-views-abstract $(VIEWS_TIMING_CHECKS) $(VIEW_CORNERS:%=check-views-model-%)

.PHONY: check-views integration-pins $(VIEWS_CHECKS)

# Each part runs even when an earlier one fails, and the last line counts them.
check-views:
	@passed=0; failed=0; \
	for check in $(VIEWS_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "check $$check failed"; fi; \
	done; \
	echo "check-views: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

check-views-gds:
	@mkdir -p $(VIEWS_CHECK_DIR)
	klayout -zz -r scripts/check_views.py -rd gds=$(VIEWS_DIR)/$(TOP).gds -rd def_file=$(PD_DIR)/final.def -rd top=$(TOP) \
	  2>&1 | tee $(VIEWS_CHECK_DIR)/gds.log

check-views-abstract:
	@mkdir -p $(VIEWS_CHECK_DIR)
	$(VIEWS_CHECK_ENV) CHECK_PART=abstract openroad -no_splash -exit scripts/check_views.tcl \
	  2>&1 | tee $(VIEWS_CHECK_DIR)/abstract.log

# A fresh timing session for each mode and corner, on the scan netlist with
# its SPEF and the integration constraints
define views_timing_check
check-views-$(1)-$(2):
	@mkdir -p $$(VIEWS_CHECK_DIR)
	$$(VIEWS_CHECK_ENV) CHECK_PART=timing CHECK_MODE=$(1) CHECK_CORNER=$(2) openroad -no_splash -exit scripts/check_views.tcl \
	  2>&1 | tee $$(VIEWS_CHECK_DIR)/$(1)_$(2).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call views_timing_check,$(mode),$(corner)))))

define views_model_check
check-views-model-$(1):
	@mkdir -p $$(VIEWS_CHECK_DIR)
	$$(VIEWS_CHECK_ENV) CHECK_PART=model CHECK_CORNER=$(1) openroad -no_splash -exit scripts/check_views.tcl \
	  2>&1 | tee $$(VIEWS_CHECK_DIR)/model_$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call views_model_check,$(corner))))

# Pin table of doc/integration.rst, from the final DEF of the run that
# VIEWS_RUN names
integration-pins:
	@test -n '$(VIEWS_RUN)' || { echo "FAIL name the run of the DEF: make integration-pins VIEWS_RUN=..."; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	$(VIEW_ENV) VIEW=pins VIEWS_RUN='$(VIEWS_RUN)' PIN_DOC=doc/integration.rst $(LAYOUT) -exit -log $(VIEWS_DIR)/pins.log flow/views.tcl
