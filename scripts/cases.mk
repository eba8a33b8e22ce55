# Bench cases of releases 2.0 to 2.3 on the RTL of the release before and on the working RTL
# Each case runs alone (+only=NAME) with the testbench and vectors of this tree and
# the options of its entry in design.json, once on the RTL of the release before, taken
# from git, and once on rtl/. A case must fail on the release before and pass on rtl/. A
# guard is a case of release 1.2 that release 1.3 already passes, so it must pass
# on both. A case of CASES_MEET (NAME:KIND:D) also runs rtl/ with the bench's meet
# check, which fails it unless its two events met as planned.

CASES_DIR := $(BUILD_DIR)/cases
CASES_REFERENCE_COMMIT := ccbfec5
CASES_REFERENCE_DIR := $(CASES_DIR)/release_1.3
CASES_BENCH := tb/saloum_sync_tb.sv

CASES_FIXED := restart_at_start run_at_search_result restart_in_match run_before_search start_before_result \
  slope_drm_plus slope_drm_minus slope_drm_between slope_isdb_plus slope_isdb_minus slope_isdb_between \
  false_candidate_drm rule_copy_drm
CASES_GUARDS := order_run_first order_same_cycle order_move_first run_meets_start run_before_other_start \
  late_start_drm restart_in_decision gap_in_burst start_one_cell_late
CASES_MEET := order_run_first:run_move:-1 order_same_cycle:run_move:0 order_move_first:run_move:1 \
  run_meets_start:run_start:0 run_before_search:run_search:1 run_at_search_result:result_run:0 \
  restart_in_decision:restart_decision:0 restart_at_start:start_restart:2 restart_in_match:restart_decision:0 \
  start_before_result:start_result:8

# Cases of release 2.1 on release 2.0's RTL. Those of CASES_LANES_21 are written with
# --lanes 24 and run on 24-lane builds of both RTLs, through the bench's lane wrapper.
CASES_RELEASE_COMMIT := bf5e393
CASES_RELEASE_DIR := $(CASES_DIR)/release_2.0
CASES_FIXED_21 += ruled_out_at_end restart_clears_mask silent_context_rank sixteen_without_station \
  second_search_failed_estimate frame_length_lowered
CASES_LANES_21 += pair_frame_partner_24
CASES_LANES_BENCH := tb/saloum_sync_tb_lanes.sv
CASES_FIXED_21 += cut_burst_frees_bank lost_pilot_frees_bank rotating_bank_at_gap one_carrier_rotation
CASES_FIXED_21 += candidate_failed_next start_at_result_cycle read_near_core_reset

# A lowered STD_FRAME whose acknowledge waits through an abandoned search. It was written for
# a mutant and mends nothing else, but it fails on release 2.0, which acknowledges at once.
CASES_FIXED_21 += frame_lowered_in_abandon
CASES_MEET += start_at_result_cycle:start_result:0

# The same mends at 24 lanes
CASES_LANES_21 += ruled_out_at_end_24 restart_clears_mask_24 silent_context_rank_24 sixteen_without_station_24 \
  second_search_failed_estimate_24 frame_length_lowered_24
CASES_LANES_21 += cut_burst_frees_bank_24 lost_pilot_frees_bank_24 rotating_bank_at_gap_24 one_carrier_rotation_24 \
  candidate_failed_next_24 start_at_result_cycle_24 read_near_core_reset_24
CASES_MEET += start_at_result_cycle_24:start_result:0

# Cases of release 2.2 on release 2.1's RTL, at 8 lanes and as copies at 24 lanes
CASES_RELEASE_21_COMMIT := d5d7508
CASES_RELEASE_21_DIR := $(CASES_DIR)/release_2.1
CASES_FIXED_22 := candidate_failed_after_core_reset lost_pilot_after_core_reset waiting_after_bank_taken \
  passed_over_at_decision_start failed_count_zero_frees_bank start_behind_failed_slot
CASES_LANES_22 := $(addsuffix _24,$(CASES_FIXED_22))

# Cases of release 2.3 on release 2.2's RTL (tag v2.2), at 8 lanes and as copies at 24 lanes
CASES_RELEASE_22_COMMIT := 6c27c27
CASES_RELEASE_22_DIR := $(CASES_DIR)/release_2.2
CASES_FIXED_23 := later_burst_frees_bank takes_bank_before_arm candidate_next_in_list_write \
  candidate_next_before_rejection confirming_burst_decides
CASES_LANES_23 := $(addsuffix _24,$(CASES_FIXED_23))

# Options of a case, from the design.json entry that plays it, without +test and +then
CASES_OPTIONS = python3 -c 'import json, sys; entries = [e.split() for e in json.load(open("design.json"))["bench"]["plusargs"]]; \
  named = lambda words: ",".join(w[6:] for w in words if w[:6] in ("+test=", "+then=")).split(","); \
  hits = [words for words in entries if sys.argv[1] in named(words)]; \
  print(" ".join(w for w in (hits[0] if hits else []) if w[:6] not in ("+test=", "+then=")))'

# Mutants of rtl/ that a case must catch: FILE is edited with the sed expression EDIT in
# a copy of rtl/, and CASE must fail on the copy. An edit that changes nothing fails too,
# so a renamed signal cannot pass unseen.
CASES_MUTANTS := sync_gating frame_hold start_after_run own_start result_hold copy_lane_bit reject_bank
CASES_MUTANT_FILE_sync_gating := sequencer.sv
CASES_MUTANT_EDIT_sync_gating := s/sync_seen <= decision_sync && !context_restart\[decision_context\];/sync_seen <= decision_sync;/
CASES_MUTANT_CASE_sync_gating := restart_in_decision
CASES_MUTANT_FILE_frame_hold := sequencer.sv
CASES_MUTANT_EDIT_frame_hold := s/    && !(lost_start_local && lost_context_local == frame_context);/    ;/
CASES_MUTANT_CASE_frame_hold := order_same_cycle
CASES_MUTANT_FILE_start_after_run := sequencer.sv
CASES_MUTANT_EDIT_start_after_run := s/assign lost_before_start = .*;/assign lost_before_start = 1'"'"'b0;/
CASES_MUTANT_CASE_start_after_run := run_meets_start
CASES_MUTANT_FILE_own_start := input_stage.sv
CASES_MUTANT_EDIT_own_start := s/assign run_taken_over  = start_request & (pin_context == headless_context);/assign run_taken_over  = start_request;/
CASES_MUTANT_CASE_own_start := run_before_other_start
CASES_MUTANT_FILE_result_hold := sequencer.sv
CASES_MUTANT_EDIT_result_hold := s/result_wait <= 3'"'"'d7;/result_wait <= 3'"'"'d0;/
CASES_MUTANT_CASE_result_hold := start_before_result
CASES_MUTANT_FILE_copy_lane_bit := correlator.sv
CASES_MUTANT_EDIT_copy_lane_bit := s/hold_cos\[k\] <= lane_cos\[k % LANES\]\[k \/ LANES + 1\];/hold_cos[k] <= lane_cos[k % LANES][k \/ LANES + 1] ^ 18'"'"'(k == 4 ? 4 : 0);/
CASES_MUTANT_CASE_copy_lane_bit := rule_copy_drm
CASES_MUTANT_FILE_reject_bank := pilot_estimator.sv
CASES_MUTANT_EDIT_reject_bank := s/rejected\[fit1_walker\] = !fit1_broken;/if (!fit1_walker) rejected[0] = !fit1_broken;/
CASES_MUTANT_CASE_reject_bank := rule_copy_drm

# Mutants of the release 2.1 ranking and second search, one line each
CASES_MUTANTS += rank_silent rank_passed_over research_estimate
CASES_MUTANT_FILE_rank_silent := sequencer.sv
CASES_MUTANT_EDIT_rank_silent := s/assign rank_waiting = in_acquisition & waiting;/assign rank_waiting = in_acquisition;/
CASES_MUTANT_CASE_rank_silent := silent_context_rank
CASES_MUTANT_FILE_rank_passed_over := sequencer.sv
CASES_MUTANT_EDIT_rank_passed_over := s/ || !outranked\[end_context\] || passed_over\[end_context\]);/ || !outranked[end_context]);/
CASES_MUTANT_CASE_rank_passed_over := workload
CASES_MUTANT_FILE_research_estimate := sequencer.sv
CASES_MUTANT_EDIT_research_estimate := s/    || end_research && end_estimated;/    || end_research;/
CASES_MUTANT_CASE_research_estimate := second_search_failed_estimate

# Mutants of the release 2.1 mends that undo one of them in a single line
CASES_MUTANTS += bank_unsearched lost_pilot_bank reader_at_end one_cell_done candidate_at_end start_result_state port_ready
CASES_MUTANT_FILE_bank_unsearched := sequencer.sv
CASES_MUTANT_EDIT_bank_unsearched := s/bank_filling\[bank\] && !bank_unsearched\[bank\] && !bank_cut\[bank\]/bank_filling[bank]/
CASES_MUTANT_CASE_bank_unsearched := cut_burst_frees_bank
CASES_MUTANT_FILE_lost_pilot_bank := sequencer.sv
CASES_MUTANT_EDIT_lost_pilot_bank := s/bank_cut\[bank\] = bank_lost_pilot\[bank\];/bank_cut[bank] = 1'"'"'b0;/
CASES_MUTANT_CASE_lost_pilot_bank := lost_pilot_frees_bank
CASES_MUTANT_FILE_reader_at_end := sequencer.sv
CASES_MUTANT_EDIT_reader_at_end := s/bank_arriving\[bank\] = bank_filling\[bank\] && !bank_west_end\[bank\];/bank_arriving[bank] = bank_filling[bank];/
CASES_MUTANT_CASE_reader_at_end := rotating_bank_at_gap
CASES_MUTANT_FILE_one_cell_done := rotator.sv
CASES_MUTANT_EDIT_one_cell_done := s/(started || pop_last)) begin/started) begin/
CASES_MUTANT_CASE_one_cell_done := one_carrier_rotation
CASES_MUTANT_FILE_candidate_at_end := sequencer.sv
CASES_MUTANT_EDIT_candidate_at_end := s/|| take_end && bank_lost_pilot\[take_end_bank\] && bank_context\[take_end_bank\] == 4'"'"'(c)//
CASES_MUTANT_CASE_candidate_at_end := candidate_failed_next
CASES_MUTANT_FILE_start_result_state := sequencer.sv
CASES_MUTANT_EDIT_start_result_state := s/assign start_result = result_taken && search_context == start_context;/assign start_result = 1'"'"'b0;/
CASES_MUTANT_CASE_start_result_state := start_at_result_cycle
CASES_MUTANT_FILE_port_ready := reg_port.sv
CASES_MUTANT_EDIT_port_ready := s/assign handshake_reset_n = reset_n && (ready_sync || test_mode);/assign handshake_reset_n = reset_n;/
CASES_MUTANT_CASE_port_ready := read_near_core_reset

# A search in bank 1 that a new burst may abandon, which no other case plays. Release
# 2.0 abandons it as well, so the case is not among those that must fail there.
CASES_MUTANTS += abort_bank_1
CASES_MUTANT_FILE_abort_bank_1 := sequencer.sv
CASES_MUTANT_EDIT_abort_bank_1 := s/\(bank_abortable\[bank\] = .*\)reader_clear\[bank\];/\1(bank == 0 ? reader_clear[bank] : 1'"'"'b0);/
CASES_MUTANT_CASE_abort_bank_1 := abandon_in_bank_1

# Control 105 of the sign-off draw: a start of the last searched context counts as a change
# of the search's count also with no search running, which prolongs a count reduction
CASES_MUTANTS += searched_start_idle
CASES_MUTANT_FILE_searched_start_idle := sequencer.sv
CASES_MUTANT_EDIT_searched_start_idle := s/\(assign start_of_searched_context = start_request \&\& \)search_state != SEARCH_IDLE \&\& /\1/
CASES_MUTANT_CASE_searched_start_idle := frame_lowered_in_abandon

# Mutants of the release 2.2 mends that undo one of them in a single line
CASES_MUTANTS += list_known_at_start rank_marks_at_end refusal_at_end lost_estimate_kept failed_slot_done
CASES_MUTANT_FILE_list_known_at_start := sequencer.sv
CASES_MUTANT_EDIT_list_known_at_start := s/bank_last_known\[bank\] <= list_known\[start_standard\]\[start_written_count\[1:0\]\];/bank_last_known[bank] <= 1'"'"'b0;/
CASES_MUTANT_CASE_list_known_at_start := candidate_failed_after_core_reset
CASES_MUTANT_FILE_rank_marks_at_end := sequencer.sv
CASES_MUTANT_EDIT_rank_marks_at_end := s/if (in_acquisition\[c\] \&\& (cell_end \&\& end_context == 4'"'"'(c)/if (in_acquisition[c] \&\& (end_context_valid \&\& end_context == 4'"'"'(c)/
CASES_MUTANT_CASE_rank_marks_at_end := waiting_after_bank_taken
CASES_MUTANT_FILE_refusal_at_end := sequencer.sv
CASES_MUTANT_EDIT_refusal_at_end := s/assign end_refused = end_asks_search \&\& /assign end_refused = end_wants_search \&\& /
CASES_MUTANT_CASE_refusal_at_end := passed_over_at_decision_start
CASES_MUTANT_FILE_lost_estimate_kept := sequencer.sv
CASES_MUTANT_EDIT_lost_estimate_kept := s/if (bank_cut\[bank\] || bank_failed\[bank\] \&\& bank_tracked\[bank\]) begin/if (1'"'"'b0) begin/
CASES_MUTANT_CASE_lost_estimate_kept := failed_count_zero_frees_bank
CASES_MUTANT_FILE_failed_slot_done := loop_filters.sv
CASES_MUTANT_EDIT_failed_slot_done := s/    || slot_state\[1-start_slot\] == SLOT_READY \&\& slot_failed\[1-start_slot\];/    ;/
CASES_MUTANT_CASE_failed_slot_done := start_behind_failed_slot

# Mutant 3 of the sign-off draw on release 2.2: bit 5 of a list's last carrier lost in the
# reader, which moves every DRM+ last pilot 32 carriers down
CASES_MUTANTS += reader_carrier_bit
CASES_MUTANT_FILE_reader_carrier_bit := pilot_estimator.sv
CASES_MUTANT_EDIT_reader_carrier_bit := s/reader_carrier <= list_capture\[8:0\];/reader_carrier <= list_capture[8:0] \& 9'"'"'h1DF;/
CASES_MUTANT_CASE_reader_carrier_bit := candidate_failed_after_core_reset

# Mutants of the release 2.3 mends that undo one of them in a single line
CASES_MUTANTS += later_end_searched to_search_held to_search_abortable to_search_free abandon_idle_waiting \
  follower_kept follower_flag later_end_same_cycle confirm_pending
CASES_MUTANT_FILE_later_end_searched := sequencer.sv
CASES_MUTANT_EDIT_later_end_searched := s/        || bank_to_search_alone\[1 - bank\] \&\& later_end_bank == 1'"'"'(bank);/        ;/
CASES_MUTANT_CASE_later_end_searched := later_burst_frees_bank
CASES_MUTANT_FILE_to_search_held := sequencer.sv
CASES_MUTANT_EDIT_to_search_held := s/        \&\& !bank_to_search\[bank\] || bank_tracked\[bank\] \&\& !bank_cut\[bank\];/        || bank_tracked[bank] \&\& !bank_cut[bank];/
CASES_MUTANT_CASE_to_search_held := takes_bank_before_arm
CASES_MUTANT_FILE_to_search_abortable := sequencer.sv
CASES_MUTANT_EDIT_to_search_abortable := s/(bank_searched\[bank\] || bank_to_search\[bank\])/bank_searched[bank]/
CASES_MUTANT_CASE_to_search_abortable := takes_bank_before_arm
CASES_MUTANT_FILE_to_search_free := sequencer.sv
CASES_MUTANT_EDIT_to_search_free := s/ \&\& !bank_to_search\[bank\] \&\& reader_clear\[bank\];/ \&\& reader_clear[bank];/
CASES_MUTANT_CASE_to_search_free := later_burst_frees_bank
CASES_MUTANT_FILE_abandon_idle_waiting := sequencer.sv
CASES_MUTANT_EDIT_abandon_idle_waiting := s/search_abandon \&\& search_state != SEARCH_IDLE \&\& !search_research/search_abandon \&\& !search_research/
CASES_MUTANT_CASE_abandon_idle_waiting := takes_bank_before_arm
CASES_MUTANT_FILE_follower_kept := sequencer.sv
CASES_MUTANT_EDIT_follower_kept := s/bank_follower\[bank\] <= start_candidate \&\& bank_candidate\[1 - bank\] \&\& bank_context\[1 - bank\] == start_context;/bank_follower[bank] <= 1'"'"'b0;/
CASES_MUTANT_CASE_follower_kept := candidate_next_in_list_write
CASES_MUTANT_FILE_follower_flag := sequencer.sv
CASES_MUTANT_EDIT_follower_flag := s/assign flag_lost_pilot = estimate_failed \&\& !estimate_rejected \&\& !failure_quiet;/assign flag_lost_pilot = estimate_failed \&\& !estimate_rejected;/
CASES_MUTANT_CASE_follower_flag := candidate_next_before_rejection
CASES_MUTANT_FILE_later_end_same_cycle := sequencer.sv
CASES_MUTANT_EDIT_later_end_same_cycle := s/assign later_end_bank = take_end ? take_end_bank : end_last_bank;/assign later_end_bank = end_last_bank;/
CASES_MUTANT_CASE_later_end_same_cycle := later_burst_frees_bank
CASES_MUTANT_FILE_confirm_pending := sequencer.sv
CASES_MUTANT_EDIT_confirm_pending := s/|| (start_select\[c\] \&\& !grant_valid || lost_select\[c\]) \&\& !confirm_pending\[c\]);/|| start_select[c] \&\& !grant_valid || lost_select[c]);/
CASES_MUTANT_CASE_confirm_pending := confirming_burst_decides

.PHONY: cases cases-bench cases-bench-21 cases-bench-22 cases-bench-23 cases-lanes cases-mutants cases-reference \
  cases-release cases-release-21 cases-release-22

cases:
	@status=0; \
	$(MAKE) --no-print-directory cases-bench || status=1; \
	$(MAKE) --no-print-directory cases-bench-21 || status=1; \
	$(MAKE) --no-print-directory cases-bench-22 || status=1; \
	$(MAKE) --no-print-directory cases-bench-23 || status=1; \
	$(MAKE) --no-print-directory cases-mutants || status=1; \
	exit $$status

# Release 1.3's RTL, with the file list of its own design file
cases-reference:
	@rm -rf $(CASES_REFERENCE_DIR)
	@mkdir -p $(CASES_REFERENCE_DIR)
	git archive $(CASES_REFERENCE_COMMIT) rtl design.json | tar -x -C $(CASES_REFERENCE_DIR)

# Release 2.0's RTL, with the file list of its own design file
cases-release:
	@rm -rf $(CASES_RELEASE_DIR)
	@mkdir -p $(CASES_RELEASE_DIR)
	git archive $(CASES_RELEASE_COMMIT) rtl design.json | tar -x -C $(CASES_RELEASE_DIR)

# Release 2.1's RTL, with the file list of its own design file
cases-release-21:
	@rm -rf $(CASES_RELEASE_21_DIR)
	@mkdir -p $(CASES_RELEASE_21_DIR)
	git archive $(CASES_RELEASE_21_COMMIT) rtl design.json | tar -x -C $(CASES_RELEASE_21_DIR)

# Release 2.2's RTL, with the file list of its own design file
cases-release-22:
	@rm -rf $(CASES_RELEASE_22_DIR)
	@mkdir -p $(CASES_RELEASE_22_DIR)
	git archive $(CASES_RELEASE_22_COMMIT) rtl design.json | tar -x -C $(CASES_RELEASE_22_DIR)

# A run passes when its log ends the bench with BENCH PASS.
cases-bench: check-simulator cases-reference
	@mkdir -p $(CASES_DIR)/bench
	@files=$$(cd $(CASES_REFERENCE_DIR) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); \
	printf '%s\n' $(CHECK_MODELS) $$(printf '$(CASES_REFERENCE_DIR)/%s\n' $$files) $(CASES_BENCH) > $(CASES_DIR)/bench/reference.f
	@printf '%s\n' $(CHECK_MODELS) $(RTL_FILES) $(CASES_BENCH) > $(CASES_DIR)/bench/working.f
	@printf '%s\n' +define+MEET_CHECK $(CHECK_MODELS) $(RTL_FILES) $(CASES_BENCH) > $(CASES_DIR)/bench/meet.f
	@status=0; \
	for name in $(CASES_FIXED) $(CASES_GUARDS); do \
	  options=$$($(CASES_OPTIONS) $$name); \
	  events=$$(printf '%s\n' $(CASES_MEET) | sed -n "s/^$$name://p"); meet=PASS; \
	  for tree in reference working meet; do \
	    if [ $$tree = meet ] && [ -z "$$events" ]; then continue; fi; \
	    log=$(CASES_DIR)/bench/$$name.$$tree.log; \
	    extra=; [ $$tree = meet ] && extra=+meet=$$events; \
	    $(call SIMULATE_TB,saloum_sync_tb,$(CASES_DIR)/bench/$$tree.f) +cases=tests/cases +only=$$name \
	      $$options $$extra > $$log 2>&1; \
	    if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then eval $$tree=PASS; else eval $$tree=FAIL; fi; \
	  done; \
	  case " $(CASES_GUARDS) " in \
	    *" $$name "*) \
	      echo "case $$name: release 1.3 $$reference, rtl/ $$working$${events:+, meet check $$events $$meet} (guard, must pass on both)"; \
	      [ $$reference = PASS ] && [ $$working = PASS ] || status=1;; \
	    *) \
	      if [ $$reference = FAIL ]; then note="(expected)"; else note="(unexpected)"; status=1; fi; \
	      echo "case $$name: release 1.3 $$reference $$note, rtl/ $$working$${events:+, meet check $$events $$meet}"; \
	      [ $$reference = FAIL ] && grep -m 2 'MISMATCH\|ERROR:' $(CASES_DIR)/bench/$$name.reference.log | sed 's/^/  release 1.3: /'; \
	      [ $$working = PASS ] || status=1;; \
	  esac; \
	  if [ $$meet = FAIL ]; then \
	    echo "  meet check $$events: $$(grep -m 1 'meet check\|BENCH FAIL' $(CASES_DIR)/bench/$$name.meet.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Cases of a release on the RTL of the release before and on rtl/: $(1) the cases at 8 lanes,
# $(2) those at 24 lanes, $(3) the folder of the release before's RTL, $(4) that release and
# $(5) the folder of the logs
define release_cases
	@mkdir -p $(CASES_DIR)/$(5)
	@files=$$(cd $(3) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); \
	printf '%s\n' $(CHECK_MODELS) $$(printf '$(3)/%s\n' $$files) $(CASES_BENCH) > $(CASES_DIR)/$(5)/release.f; \
	printf '%s\n' $(CHECK_MODELS) $$(printf '$(3)/%s\n' $$files) $(CASES_BENCH) $(CASES_LANES_BENCH) \
	  > $(CASES_DIR)/$(5)/release_lanes.f
	@printf '%s\n' $(CHECK_MODELS) $(RTL_FILES) $(CASES_BENCH) > $(CASES_DIR)/$(5)/working.f
	@printf '%s\n' $(CHECK_MODELS) $(RTL_FILES) $(CASES_BENCH) $(CASES_LANES_BENCH) > $(CASES_DIR)/$(5)/working_lanes.f
	@printf '%s\n' +define+MEET_CHECK $(CHECK_MODELS) $(RTL_FILES) $(CASES_BENCH) > $(CASES_DIR)/$(5)/meet.f
	@printf '%s\n' +define+MEET_CHECK $(CHECK_MODELS) $(RTL_FILES) $(CASES_BENCH) $(CASES_LANES_BENCH) \
	  > $(CASES_DIR)/$(5)/meet_lanes.f
	@status=0; \
	for name in $(1) $(2); do \
	  top=saloum_sync_tb; lists=; lanes=; \
	  case " $(2) " in *" $$name "*) top=saloum_sync_tb_lanes; lists=_lanes; lanes=", 24 lanes";; esac; \
	  options=$$($(CASES_OPTIONS) $$name); \
	  events=$$(printf '%s\n' $(CASES_MEET) | sed -n "s/^$$name://p"); meet=PASS; \
	  for tree in release working meet; do \
	    if [ $$tree = meet ] && [ -z "$$events" ]; then continue; fi; \
	    log=$(CASES_DIR)/$(5)/$$name.$$tree.log; \
	    extra=; [ $$tree = meet ] && extra=+meet=$$events; \
	    $(call SIMULATE_TB,$$top,$(CASES_DIR)/$(5)/$$tree$$lists.f) +cases=tests/cases +only=$$name \
	      $$options $$extra > $$log 2>&1; \
	    if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then eval $$tree=PASS; else eval $$tree=FAIL; fi; \
	  done; \
	  if [ $$release = FAIL ]; then note="(expected)"; else note="(unexpected)"; status=1; fi; \
	  echo "case $$name$$lanes: release $(4) $$release $$note, rtl/ $$working$${events:+, meet check $$events $$meet}"; \
	  [ $$release = FAIL ] && grep -m 2 'MISMATCH\|ERROR:' $(CASES_DIR)/$(5)/$$name.release.log | sed 's/^/  release $(4): /'; \
	  [ $$working = PASS ] || status=1; \
	  if [ $$meet = FAIL ]; then \
	    echo "  meet check $$events: $$(grep -m 1 'meet check\|BENCH FAIL' $(CASES_DIR)/$(5)/$$name.meet.log)"; status=1; \
	  fi; \
	done; \
	exit $$status
endef

cases-bench-21: check-simulator cases-release
	$(call release_cases,$(CASES_FIXED_21),$(CASES_LANES_21),$(CASES_RELEASE_DIR),2.0,bench_21)

cases-bench-22: check-simulator cases-release-21
	$(call release_cases,$(CASES_FIXED_22),$(CASES_LANES_22),$(CASES_RELEASE_21_DIR),2.1,bench_22)

cases-bench-23: check-simulator cases-release-22
	$(call release_cases,$(CASES_FIXED_23),$(CASES_LANES_23),$(CASES_RELEASE_22_DIR),2.2,bench_23)

# The 24-lane cases on rtl/ alone, which needs no history and so runs in CI
cases-lanes: check-simulator
	@mkdir -p $(CASES_DIR)/lanes
	@printf '%s\n' $(CHECK_MODELS) $(RTL_FILES) $(CASES_BENCH) $(CASES_LANES_BENCH) > $(CASES_DIR)/lanes/working.f
	@status=0; \
	for name in $(CASES_LANES_21) $(CASES_LANES_22) $(CASES_LANES_23); do \
	  log=$(CASES_DIR)/lanes/$$name.log; \
	  if [ ! -f tests/cases/$$name/run.hex ]; then echo "case $$name: no vectors"; status=1; continue; fi; \
	  $(call SIMULATE_TB,saloum_sync_tb_lanes,$(CASES_DIR)/lanes/working.f) +cases=tests/cases +only=$$name > $$log 2>&1; \
	  if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "case $$name, 24 lanes: rtl/ PASS"; \
	  else \
	    echo "case $$name, 24 lanes: rtl/ FAIL: $$(grep -m 1 'MISMATCH\|ERROR:\|error' $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

cases-mutants:
	@status=0; \
	for mutant in $(CASES_MUTANTS); do \
	  $(MAKE) --no-print-directory cases-mutant-$$mutant || status=1; \
	done; \
	exit $$status

cases-mutant-%: check-simulator
	@folder=$(CASES_DIR)/mutants/$*; \
	source=$(filter %/$(CASES_MUTANT_FILE_$*),$(RTL_FILES)); \
	rm -rf $$folder; \
	mkdir -p $$folder/rtl; \
	cp $(RTL_FILES) $$folder/rtl/; \
	sed -e '$(CASES_MUTANT_EDIT_$*)' $$source > $$folder/rtl/$(CASES_MUTANT_FILE_$*); \
	if [ -z "$$source" ] || cmp -s $$source $$folder/rtl/$(CASES_MUTANT_FILE_$*); then \
	  echo "mutant $*: the edit changes nothing in $(CASES_MUTANT_FILE_$*)"; \
	  exit 1; \
	fi; \
	printf '%s\n' $(CHECK_MODELS) $(addprefix $$folder/rtl/,$(notdir $(RTL_FILES))) $(CASES_BENCH) > $$folder/mutant.f; \
	log=$$folder/$(CASES_MUTANT_CASE_$*).log; \
	$(call SIMULATE_TB,saloum_sync_tb,$$folder/mutant.f) +cases=tests/cases +only=$(CASES_MUTANT_CASE_$*) > $$log 2>&1; \
	if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "mutant $*: $(CASES_MUTANT_CASE_$*) passes, not caught"; \
	  exit 1; \
	fi; \
	echo "mutant $*: caught by $(CASES_MUTANT_CASE_$*): $$(grep -m 1 'MISMATCH\|BENCH FAIL' $$log)"
