# Cases of release 1.2 on the released and on the patched design
# Included at the ECO level (make eco-cases). Each bench case runs alone
# (+only=NAME) with the patched testbench and vectors, once on the 1.1 RTL of
# design.json and once on the patched RTL. Each model test runs once on the
# patched model and once on the 1.1 model with the patched test files beside
# it. A case must fail on 1.1 and pass on the patch. A guard is a failing case
# of the plan's review that 1.1 never had, so it must pass on both.
# A case of ECO_MEET_CASES (NAME:KIND:D) also runs the patched RTL with the
# bench's meet check, which fails it unless its two events met as planned.

ECO_SRC_DIR := $(patsubst %/,%,$(dir $(MODEL_DIR)))
ECO_CASES_DIR := $(BUILD_DIR)/cases
RELEASED_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PATCHED_BENCH := $(ECO_SRC_DIR)/tb/saloum_sync_tb.sv

ECO_BENCH_CASES := lost_start back_to_back lost_burst false_word restart_slope timing_slope malformed \
  order_run_first order_same_cycle order_move_first run_before_other_start run_before_search \
  run_meets_start
# A late start behaves as in release 1.1, and release 1.1 never writes a candidate match.
ECO_BENCH_GUARDS := gap_in_burst start_one_cell_late late_start_drm restart_in_decision
ECO_MEET_CASES := order_run_first:run_move:-1 order_same_cycle:run_move:0 order_move_first:run_move:1 \
  run_before_search:run_search:1 run_meets_start:run_start:0 restart_in_decision:restart_decision:0
ECO_MODEL_TESTS := \
  test_model.py::test_large_timing_slope_keeps_frequency_word_small \
  test_model.py::test_history_shift_term_removes_the_slope_between_moved_pilots \
  test_eco.py::test_isdb_tracks_steady_slopes_up_to_0_04 \
  test_eco.py::test_restart_onto_another_slope_with_a_lost_first_estimate \
  test_eco.py::test_lost_burst_recovers_in_two_frames \
  test_eco.py::test_false_first_match_waits_for_its_confirmation
ECO_TEST_FILES := test_model.py test_eco.py

# Mutants of the patched RTL that a case must catch: FILE is edited with the sed
# expression EDIT in a copy of the patched RTL, and CASE must fail on the copy. An
# edit that changes nothing fails too, so a renamed signal cannot pass unseen.
ECO_CASE_MUTANTS := sync_gating search_arm search_any_state frame_hold start_after_run own_start
ECO_MUTANT_FILE_sync_gating := sequencer.sv
ECO_MUTANT_EDIT_sync_gating := s/sync_seen <= decision_sync && !context_restart\[decision_context\];/sync_seen <= decision_sync;/
ECO_MUTANT_CASE_sync_gating := restart_in_decision
ECO_MUTANT_FILE_search_arm := sequencer.sv
ECO_MUTANT_EDIT_search_arm := /assign lost_of_searched_context/s/(search_state == SEARCH_RUN/(search_state == SEARCH_ARM || search_state == SEARCH_RUN/
ECO_MUTANT_CASE_search_arm := run_before_search
ECO_MUTANT_FILE_search_any_state := sequencer.sv
ECO_MUTANT_EDIT_search_any_state := /assign lost_of_searched_context/s/(search_state == SEARCH_RUN || search_state == SEARCH_APPLY)/1'"'"'b1/
ECO_MUTANT_CASE_search_any_state := run_before_search
ECO_MUTANT_FILE_frame_hold := sequencer.sv
ECO_MUTANT_EDIT_frame_hold := s/    && !(lost_start_local && lost_context_local == frame_context);/    ;/
ECO_MUTANT_CASE_frame_hold := order_same_cycle
ECO_MUTANT_FILE_start_after_run := sequencer.sv
ECO_MUTANT_EDIT_start_after_run := s/assign lost_before_start = .*;/assign lost_before_start = 1'"'"'b0;/
ECO_MUTANT_CASE_start_after_run := run_meets_start
ECO_MUTANT_FILE_own_start := input_stage.sv
ECO_MUTANT_EDIT_own_start := s/assign run_taken_over  = start_request & (pin_context == headless_context);/assign run_taken_over  = start_request;/
ECO_MUTANT_CASE_own_start := run_before_other_start

.PHONY: cases bench-cases model-cases case-mutants

cases:
	@status=0; \
	$(MAKE) --no-print-directory bench-cases || status=1; \
	$(MAKE) --no-print-directory model-cases || status=1; \
	$(MAKE) --no-print-directory case-mutants || status=1; \
	exit $$status

# A run passes when its log ends the bench with BENCH PASS.
bench-cases: check-simulator
	@rm -rf $(ECO_CASES_DIR)/bench
	@mkdir -p $(ECO_CASES_DIR)/bench
	@printf '%s\n' $(CHECK_MODELS) $(RELEASED_RTL) $(PATCHED_BENCH) > $(ECO_CASES_DIR)/bench/released.f
	@printf '%s\n' $(CHECK_MODELS) $(RTL_FILES) $(PATCHED_BENCH) > $(ECO_CASES_DIR)/bench/patched.f
	@printf '%s\n' +define+MEET_CHECK $(CHECK_MODELS) $(RTL_FILES) $(PATCHED_BENCH) > $(ECO_CASES_DIR)/bench/meet.f
	@status=0; \
	for name in $(ECO_BENCH_CASES) $(ECO_BENCH_GUARDS); do \
	  meet=$$(printf '%s\n' $(ECO_MEET_CASES) | sed -n "s/^$$name://p"); \
	  for tree in released patched; do \
	    log=$(ECO_CASES_DIR)/bench/$$name.$$tree.log; \
	    list=$$tree; options=; \
	    if [ $$tree = patched ] && [ -n "$$meet" ]; then list=meet; options=+meet=$$meet; fi; \
	    $(call SIMULATE_TB,saloum_sync_tb,$(ECO_CASES_DIR)/bench/$$list.f) +cases=$(ECO_SRC_DIR)/tests/cases +only=$$name \
	      $$options > $$log 2>&1; \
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

case-mutants:
	@status=0; \
	for mutant in $(ECO_CASE_MUTANTS); do \
	  $(MAKE) --no-print-directory case-mutant-$$mutant || status=1; \
	done; \
	exit $$status

case-mutant-%: check-simulator
	@folder=$(ECO_CASES_DIR)/mutants/$*; \
	source=$(filter %/$(ECO_MUTANT_FILE_$*),$(RTL_FILES)); \
	rm -rf $$folder; \
	mkdir -p $$folder/rtl; \
	cp $(RTL_FILES) $$folder/rtl/; \
	sed -e '$(ECO_MUTANT_EDIT_$*)' $$source > $$folder/rtl/$(ECO_MUTANT_FILE_$*); \
	if [ -z "$$source" ] || cmp -s $$source $$folder/rtl/$(ECO_MUTANT_FILE_$*); then \
	  echo "mutant $*: the edit changes nothing in $(ECO_MUTANT_FILE_$*)"; \
	  exit 1; \
	fi; \
	printf '%s\n' $(CHECK_MODELS) $(addprefix $$folder/rtl/,$(notdir $(RTL_FILES))) $(PATCHED_BENCH) > $$folder/mutant.f; \
	log=$$folder/$(ECO_MUTANT_CASE_$*).log; \
	$(call SIMULATE_TB,saloum_sync_tb,$$folder/mutant.f) +cases=$(ECO_SRC_DIR)/tests/cases +only=$(ECO_MUTANT_CASE_$*) \
	  > $$log 2>&1; \
	if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "mutant $*: $(ECO_MUTANT_CASE_$*) passes, not caught"; \
	  exit 1; \
	fi; \
	echo "mutant $*: caught by $(ECO_MUTANT_CASE_$*): $$(grep -m 1 'MISMATCH\|BENCH FAIL' $$log)"

ci-cases: cases
