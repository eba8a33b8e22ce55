# Project checks and the sign-off run

CHECK_DIR := $(BUILD_DIR)/chk
CHECK_CORNERS := slow fast
CHECK_THREADS := $(shell echo $$(( $(THREADS) < 4 ? $(THREADS) : 4 )))

# The checks read the latest database that exists: routed, else clock tree,
# else placed. Only a routed one is extracted.
CHECK_ROUTED_DB ?= $(PD_DIR)/final.odb
CHECK_TREE_DB ?= $(PD_DIR)/7_clock_tree.odb
CHECK_DB = $(firstword $(wildcard $(CHECK_ROUTED_DB) $(CHECK_TREE_DB)) $(PD_PLACED).odb)
CHECK_NETLIST = $(CHECK_DB:.odb=.v)
CHECK_EXTRACTED = $(filter $(CHECK_ROUTED_DB),$(CHECK_DB))

# Simulation models: the kit's cells and the behavioural view of its SRAMs
CHECK_MODELS = \
  +define+FUNCTIONAL \
  $(KIT_CELL_DIR)/verilog/sg13g2_udp.v \
  $(KIT_CELL_VERILOG) \
  $(KIT_SRAM_VERILOG) \
  $(KIT_SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

CHECK_LAYOUT = CHECK_DB=$(CHECK_DB) CHECK_SDC=$(SDC_FUNC) THREADS=$(CHECK_THREADS) $(LAYOUT) -exit

CHECKS := check-clocks check-trunk check-outline check-floorplan check-reset check-scan

.PHONY: checks signoff equiv-final clean-chk $(CHECKS) check-parasitics check-chains check-simulator clock-picture full-deck

# Each check runs even when an earlier one fails, and the last line counts them.
checks:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "check $$check failed"; fi; \
	done; \
	echo "checks on $(notdir $(CHECK_DB)): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Parasitics of the routed database, one SPEF a corner
# The SPEF files are kept while the database and the scripts that made them
# are the same. The database is no prerequisite, so that the checks never
# start a layout stage.
CHECK_SPEFS = $(foreach corner,$(CHECK_CORNERS),$(corner) $(CHECK_DIR)/$(corner).spef)

check-parasitics:
	@mkdir -p $(CHECK_DIR)
	@$(if $(CHECK_EXTRACTED),source="$(CHECK_DB:.odb=.def) $$(stat -c %Y $(CHECK_DB:.odb=.def)) $$(cat flow/extract.tcl flow/settings.tcl | sha256sum)"; \
	if [ "$$(cat $(CHECK_DIR)/spef.source 2>/dev/null)" != "$$source" ]; then \
	  rm -f $(CHECK_DIR)/spef.source; \
	  EXTRACT_DEF=$(CHECK_DB:.odb=.def) EXTRACT_SPEFS="$(CHECK_SPEFS)" THREADS=$(CHECK_THREADS) \
	    openroad -no_splash -exit flow/extract.tcl 2>&1 | tee $(CHECK_DIR)/extract.log || exit 1; \
	  echo "$$source" > $(CHECK_DIR)/spef.source; \
	fi,echo "$(notdir $(CHECK_DB)) is not routed and its parasitics are estimated")

# Insertion delay, skew and gated share
check-clocks: check-parasitics
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  CHECK_CORNER=$$corner CHECK_SPEF=$(if $(CHECK_EXTRACTED),$(CHECK_DIR)/$$corner.spef) \
	    $(CHECK_LAYOUT) scripts/clock_targets.tcl 2>&1 | tee $(CHECK_DIR)/clocks_$$corner.log || status=1; \
	done; \
	exit $$status

# Arrival at the regional gates against the trunk plan
check-trunk: check-parasitics
	CHECK_CORNER=slow CHECK_SPEF=$(if $(CHECK_EXTRACTED),$(CHECK_DIR)/slow.spef) CHECK_REPORT=$(CHECK_DIR)/trunk.rst \
	  $(CHECK_LAYOUT) scripts/trunk_report.tcl 2>&1 | tee $(CHECK_DIR)/trunk.log

# The kit's full rule deck, extra rules included, on the final GDS.
# The release bars leave the extra rules out above 10,000 cells, so this runs
# the sign-off command's rule check alone with them, in a folder of its own.
# The extra rules run on one core and take over an hour at this size.
FULL_DECK_OUT ?= $(CHECK_DIR)/full_deck
full-deck:
	@mkdir -p $(CHECK_DIR)
	signoff run signoff/saloum_sync.full_deck.toml --only drc -D build=$(BUILD_DIR) -j $(THREADS) \
	  --out $(FULL_DECK_OUT) 2>&1 | tee $(CHECK_DIR)/full_deck.log

# Picture of the clock trees by region
CLOCK_PICTURE := $(CHECK_DIR)/clock_tree.png
clock-picture:
	@mkdir -p $(CHECK_DIR)
	CHECK_CORNER=slow CHECK_PICTURE=$(CLOCK_PICTURE) $(CHECK_LAYOUT) scripts/clock_view.tcl 2>&1 | tee $(CHECK_DIR)/clock_picture.log

# Utilization and outline
check-outline:
	@mkdir -p $(CHECK_DIR)
	$(CHECK_LAYOUT) scripts/outline.tcl 2>&1 | tee $(CHECK_DIR)/outline.log

# The floorplan check of the layout stages on the database: outline, SRAMs,
# channels and capture rows, zones, port registers, trunk, keep-outs, pins
# and scan chains
check-floorplan:
	@mkdir -p $(CHECK_DIR)
	CHECK_DEF=$(CHECK_DB:.odb=.def) openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(CHECK_DIR)/floorplan.log

# Scan chain lengths of the database, as plusargs for the simulations
check-chains:
	@mkdir -p $(CHECK_DIR)
	CHECK_PLUSARGS=$(CHECK_DIR)/chains.f $(CHECK_LAYOUT) scripts/scan_chains.tcl 2>&1 | tee $(CHECK_DIR)/chains.log

check-simulator:
	@test -n '$(value SIMULATE_TB)' || { echo "FAIL SIMULATE_TB, the simulator command, is not defined"; exit 1; }

# Four-state reset on the RTL and on the netlist of the database
check-reset: check-chains check-simulator
	@printf '%s\n' $(CHECK_MODELS) $(addprefix +incdir+,$(RTL_INCLUDES)) $(RTL_FILES) scripts/reset_known_tb.sv \
	  > $(CHECK_DIR)/reset_rtl.f
	@printf '%s\n' $(CHECK_MODELS) $(CHECK_NETLIST) scripts/reset_known_tb.sv > $(CHECK_DIR)/reset_netlist.f
	@grep longest_chain $(CHECK_DIR)/chains.f >> $(CHECK_DIR)/reset_netlist.f
	@status=0; \
	for view in rtl netlist; do \
	  echo "reset check on the $$view"; \
	  passed=1; \
	  $(call SIMULATE_TB,reset_known_tb,$(CHECK_DIR)/reset_$$view.f) > $(CHECK_DIR)/reset_$$view.log 2>&1 || passed=0; \
	  grep -E '^(FAIL|PASS)|^(functional|shift):' $(CHECK_DIR)/reset_$$view.log; \
	  grep -q '^PASS reset_known' $(CHECK_DIR)/reset_$$view.log || passed=0; \
	  if [ $$passed = 0 ]; then echo "FAIL reset check on the $$view, see $(CHECK_DIR)/reset_$$view.log"; status=1; fi; \
	done; \
	exit $$status

# Shift through every chain of the netlist
check-scan: check-chains check-simulator
	@printf '%s\n' $(CHECK_MODELS) $(CHECK_NETLIST) scripts/scan_shift_tb.sv > $(CHECK_DIR)/scan.f
	@cat $(CHECK_DIR)/chains.f >> $(CHECK_DIR)/scan.f
	@status=0; \
	$(call SIMULATE_TB,scan_shift_tb,$(CHECK_DIR)/scan.f) > $(CHECK_DIR)/scan.log 2>&1 || status=1; \
	grep -E '^(FAIL|PASS|chain)' $(CHECK_DIR)/scan.log; \
	grep -q '^PASS scan shift' $(CHECK_DIR)/scan.log || status=1; \
	test $$status -eq 0 || echo "FAIL scan shift on $(notdir $(CHECK_NETLIST)), see $(CHECK_DIR)/scan.log"; \
	exit $$status

# Sign-off
# The layout stages rebuild what the configuration names, from synthesis to
# GDS. The sign-off command and the checks then both run, and either fails
# the target.
SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/$(TOP)
# --record or --release, for a run that writes runs/signoff.csv or judges the release bars
SIGNOFF_ARGS ?=
SIGNOFF_FILES = $(shell python3 -c 'import tomllib; files = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["files"]; \
  print(" ".join(path.replace("$$build", "$(BUILD_DIR)") for path in files.values()))')

signoff:
	$(MAKE) --no-print-directory $(SIGNOFF_FILES) views
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/signoff.failed
	@$(MAKE) --no-print-directory equiv-final || touch $(CHECK_DIR)/signoff.failed
	@$(MAKE) --no-print-directory checks || touch $(CHECK_DIR)/signoff.failed
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(CHECK_DIR)/signoff.log || touch $(CHECK_DIR)/signoff.failed
	@$(MAKE) --no-print-directory check-views || touch $(CHECK_DIR)/signoff.failed
	@test ! -e $(CHECK_DIR)/signoff.failed || { echo "FAIL make signoff: see the checks above and $(CHECK_DIR)/signoff.log"; exit 1; }

# Equivalence of the final netlist with the RTL, with the chains stitched
equiv-final: $(PD_DIR)/final.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PD_DIR)/final.v EQUIV_SCAN=1 EQUIV_DIR=$(PD_DIR)/equiv_final

clean-chk:
	rm -rf $(CHECK_DIR)
