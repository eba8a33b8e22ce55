# Cases of release 1.2 on the released and on the patched design
# Included at the ECO level (make eco-cases). Each bench case runs alone
# (+only=NAME) with the patched testbench and vectors, once on the 1.1 RTL of
# design.json and once on the patched RTL. Each model test runs once on the
# patched model and once on the 1.1 model with the patched test files beside
# it. A case must fail on 1.1 and pass on the patch. A guard is a failing case
# of the plan's review that 1.1 never had, so it must pass on both.

ECO_SRC_DIR := $(patsubst %/,%,$(dir $(MODEL_DIR)))
ECO_CASES_DIR := $(BUILD_DIR)/cases
RELEASED_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PATCHED_BENCH := $(ECO_SRC_DIR)/tb/saloum_sync_tb.sv

ECO_BENCH_CASES := lost_start start_one_cell_late back_to_back lost_burst false_word restart_slope \
  timing_slope malformed
ECO_BENCH_GUARDS := gap_in_burst
ECO_MODEL_TESTS := \
  test_model.py::test_large_timing_slope_keeps_frequency_word_small \
  test_model.py::test_history_shift_term_removes_the_slope_between_moved_pilots \
  test_eco.py::test_isdb_tracks_steady_slopes_up_to_0_04 \
  test_eco.py::test_restart_onto_another_slope_with_a_lost_first_estimate \
  test_eco.py::test_lost_burst_recovers_in_two_frames \
  test_eco.py::test_false_first_match_waits_for_its_confirmation
ECO_TEST_FILES := test_model.py test_eco.py

.PHONY: cases bench-cases model-cases

cases:
	@status=0; \
	$(MAKE) --no-print-directory bench-cases || status=1; \
	$(MAKE) --no-print-directory model-cases || status=1; \
	exit $$status

# A run passes when its log ends the bench with BENCH PASS.
bench-cases: check-simulator
	@rm -rf $(ECO_CASES_DIR)/bench
	@mkdir -p $(ECO_CASES_DIR)/bench
	@printf '%s\n' $(CHECK_MODELS) $(RELEASED_RTL) $(PATCHED_BENCH) > $(ECO_CASES_DIR)/bench/released.f
	@printf '%s\n' $(CHECK_MODELS) $(RTL_FILES) $(PATCHED_BENCH) > $(ECO_CASES_DIR)/bench/patched.f
	@status=0; \
	for name in $(ECO_BENCH_CASES) $(ECO_BENCH_GUARDS); do \
	  for tree in released patched; do \
	    log=$(ECO_CASES_DIR)/bench/$$name.$$tree.log; \
	    $(call SIMULATE_TB,saloum_sync_tb,$(ECO_CASES_DIR)/bench/$$tree.f) +cases=$(ECO_SRC_DIR)/tests/cases +only=$$name \
	      > $$log 2>&1; \
	    if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then eval $$tree=PASS; else eval $$tree=FAIL; fi; \
	  done; \
	  case " $(ECO_BENCH_GUARDS) " in \
	    *" $$name "*) \
	      echo "case $$name: 1.1 $$released, patched $$patched (guard, must pass on both)"; \
	      [ $$released = PASS ] && [ $$patched = PASS ] || status=1;; \
	    *) \
	      if [ $$released = FAIL ]; then note="(expected)"; else note="(unexpected)"; status=1; fi; \
	      echo "case $$name: 1.1 $$released $$note, patched $$patched"; \
	      [ $$patched = PASS ] || status=1;; \
	  esac; \
	done; \
	exit $$status

model-cases:
	@rm -rf $(ECO_CASES_DIR)/model $(ECO_CASES_DIR)/model_released
	@mkdir -p $(ECO_CASES_DIR)/model $(ECO_CASES_DIR)/model_released
	@cp model/*.py $(ECO_CASES_DIR)/model_released/
	@cp $(addprefix $(MODEL_DIR)/,$(ECO_TEST_FILES)) $(ECO_CASES_DIR)/model_released/
	@status=0; \
	for test in $(ECO_MODEL_TESTS); do \
	  for tree in released patched; do \
	    if [ $$tree = released ]; then folder=$(ECO_CASES_DIR)/model_released; else folder=$(MODEL_DIR); fi; \
	    log=$(ECO_CASES_DIR)/model/$$(echo $$test | tr ':' '_').$$tree.log; \
	    if (cd $$folder && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider $$test) > $$log 2>&1; \
	    then eval $$tree=PASS; else eval $$tree=FAIL; fi; \
	  done; \
	  if [ $$released = FAIL ]; then note="(expected)"; else note="(unexpected)"; status=1; fi; \
	  echo "case $$test: 1.1 $$released $$note, patched $$patched"; \
	  [ $$patched = PASS ] || status=1; \
	done; \
	exit $$status

ci-cases: cases
