# Proofs that a mutant of rtl/ changes no output
# A copy of rtl/ gets one edit (a sed expression, or a perl one for an edit over several
# lines), and the module PROOF_SCOPE_NAME of the copy is proved against that of rtl/ from
# a reset, with every input free. The equivalence checker proves it through
# $(PROVE_MUTANT). An entry with PROOF_OPEN_MODELS_NAME is proved instead by a sequential
# miter with ABC (tb/proofs/miter.tcl), from a start of zeros, with those kit models read
# as RTL. ABC runs in the proof's folder, because an undecided proof leaves its reduced
# miter (sm01.aig) in the working folder. A proof passes only on the answer that its entry expects: equivalent for a
# mutant, different for a control, whose edit is a real change. An edit that changes
# nothing fails, as does any other answer.

PROOFS_DIR := $(BUILD_DIR)/proofs
PROOF_WALL ?= 1800
PROOF_OPEN_TIMEOUT ?= 1800

PROOFS := search_position_control search_position estimate_reset_module estimate_reset loop_word_decode_slot0 loop_word_decode_slot1 \
  store_data_control loop_read_enable

# Control: a start of any context moves the search's count while a search runs
PROOF_FILE_search_position_control := sequencer.sv
PROOF_SED_search_position_control := s/assign start_of_searched_context = start_request && search_state != SEARCH_IDLE && start_context == search_context;/assign start_of_searched_context = start_request \&\& search_state != SEARCH_IDLE;/
PROOF_SCOPE_search_position_control := sequencer
PROOF_EXPECT_search_position_control := different

# sequencer: a start of the searched context moves the search's count also while no search runs
PROOF_FILE_search_position := sequencer.sv
PROOF_SED_search_position := s/assign start_of_searched_context = start_request && search_state != SEARCH_IDLE && /assign start_of_searched_context = start_request \&\& /
PROOF_SCOPE_search_position := sequencer
PROOF_EXPECT_search_position := equivalent

# pilot_estimator: estimate_valid without its reset
# At the module's ports the edit is a real change: a reset that falls between edges clears
# estimate_valid at once in rtl/ and only at the next edge in the copy. The block proof
# takes the reset through its synchronizer, with the scan and test mode inputs held at 0.
PROOF_FILE_estimate_reset_module := pilot_estimator.sv
PROOF_PERL_estimate_reset_module := s/  always_ff \@\(posedge clk or negedge reset_n\) begin\n    if \(!reset_n\) begin\n      estimate_valid <= 1.b0;\n    end else begin\n      estimate_valid <= fit3_valid;\n    end\n  end/  always_ff \@(posedge clk) begin\n    estimate_valid <= fit3_valid;\n  end/
PROOF_SCOPE_estimate_reset_module := pilot_estimator
PROOF_EXPECT_estimate_reset_module := different

PROOF_FILE_estimate_reset := $(PROOF_FILE_estimate_reset_module)
PROOF_PERL_estimate_reset := $(PROOF_PERL_estimate_reset_module)
PROOF_SCOPE_estimate_reset := saloum_sync
PROOF_CLOCKS_estimate_reset := $(CLOCKS)
PROOF_RESETS_estimate_reset := rst_core_n rst_reg_n
PROOF_CONSTANTS_estimate_reset := test_mode scan_en
PROOF_EXPECT_estimate_reset := equivalent

# loop_filters: the 2'd1 item of the load decode also selects the pending fields, in one slot
PROOF_FILE_loop_word_decode_slot0 := loop_filters.sv
PROOF_SED_loop_word_decode_slot0 := s/^\( *\)slot_loop\[s\]\.count     <= state_capture\[59:52\];/&\n\1if (s == 0) begin slot_loop[s].pending_frequency <= state_capture[23:0]; slot_loop[s].pending_drift <= state_capture[47:24]; end/
PROOF_SCOPE_loop_word_decode_slot0 := loop_filters
PROOF_EXPECT_loop_word_decode_slot0 := equivalent

PROOF_FILE_loop_word_decode_slot1 := loop_filters.sv
PROOF_SED_loop_word_decode_slot1 := s/^\( *\)slot_loop\[s\]\.count     <= state_capture\[59:52\];/&\n\1if (s == 1) begin slot_loop[s].pending_frequency <= state_capture[23:0]; slot_loop[s].pending_drift <= state_capture[47:24]; end/
PROOF_SCOPE_loop_word_decode_slot1 := loop_filters
PROOF_EXPECT_loop_word_decode_slot1 := equivalent

# sram_64x64: A_REN stuck at 1
# The equivalence checker compares the store at its pins, where this edit is a change, and
# with the kit's model read as RTL it gave no answer in 754 s. The open miter with ABC
# stands in, with a control of its own on the store alone.
PROOF_KIT_MODEL_64x64 := $(KIT_SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_SRAM_DIR)/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v

PROOF_FILE_loop_read_enable := sram_64x64.sv
PROOF_SED_loop_read_enable := s/\.A_REN       (~write)/.A_REN       (1'"'"'b1)/
PROOF_SCOPE_loop_read_enable := loop_filters
PROOF_OPEN_MODELS_loop_read_enable := $(PROOF_KIT_MODEL_64x64)
PROOF_EXPECT_loop_read_enable := equivalent

# Control of the open miter: the store writes bit 0 of every word inverted
PROOF_FILE_store_data_control := sram_64x64.sv
PROOF_SED_store_data_control := s/\.A_DIN       (write_data)/.A_DIN       (write_data ^ 64'"'"'d1)/
PROOF_SCOPE_store_data_control := sram_64x64
PROOF_OPEN_MODELS_store_data_control := $(PROOF_KIT_MODEL_64x64)
PROOF_EXPECT_store_data_control := different

PROOF_CLOCKS = $(or $(PROOF_CLOCKS_$*),clk)
PROOF_RESETS = $(or $(PROOF_RESETS_$*),reset_n)
PROOF_CONSTANTS = $(PROOF_CONSTANTS_$*)

.PHONY: proofs
proofs:
	@status=0; \
	for name in $(PROOFS); do \
	  $(MAKE) --no-print-directory proof-$$name || status=1; \
	done; \
	exit $$status

proof-%: export MUTANT_SYNTH_TOOL = $(SYNTH_TOOL)
proof-%: export MUTANT_EQUIV_TOOL = $(EQUIV_TOOL)
proof-%: export MUTANT_LIBS = $(KIT_SLOW_LIBS)
proof-%: export MUTANT_LEFS = $(KIT_LEFS)
proof-%: export MUTANT_THREADS = $(THREADS)
proof-%: export MUTANT_WALL = $(PROOF_WALL)
proof-%:
	@folder=$(abspath $(PROOFS_DIR))/$*; \
	source=$(filter %/$(PROOF_FILE_$*),$(RTL_FILES)); \
	rm -rf $$folder; \
	mkdir -p $$folder/rtl; \
	cp $(RTL_FILES) $$folder/rtl/; \
	edited=$$folder/rtl/$(PROOF_FILE_$*); \
	if [ -n '$(PROOF_PERL_$*)' ]; then \
	  perl -0pe '$(PROOF_PERL_$*)' $$source > $$edited; \
	else \
	  sed -e '$(PROOF_SED_$*)' $$source > $$edited; \
	fi; \
	if [ -z "$$source" ] || cmp -s $$source $$edited; then \
	  echo "proof $*: the edit changes nothing in $(PROOF_FILE_$*)"; \
	  exit 1; \
	fi; \
	start=$$(date +%s); \
	if [ -n '$(PROOF_OPEN_MODELS_$*)' ]; then \
	  PROOF_SCOPE=$(PROOF_SCOPE_$*) PROOF_OUT=$$folder/miter.aig PROOF_MODELS='$(PROOF_OPEN_MODELS_$*)' \
	  PROOF_BOXES= PROOF_CUT= PROOF_GOLD='$(abspath $(RTL_FILES))' \
	  PROOF_GATE="$$(printf "$$folder/rtl/%s " $(notdir $(RTL_FILES)))" \
	    yosys -q -l $$folder/miter.log -c tb/proofs/miter.tcl > /dev/null 2>&1 || echo "no answer: the miter was not built" > $$folder/answer; \
	  if [ ! -f $$folder/answer ]; then \
	    (cd $$folder && timeout $(PROOF_OPEN_TIMEOUT) yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v" > prove.log 2>&1); \
	    code=$$?; \
	    if grep -q 'Networks are equivalent' $$folder/prove.log; then echo equivalent; \
	    elif grep -qi 'Networks are not equivalent\|asserted in frame' $$folder/prove.log; then echo different; \
	    elif [ $$code = 124 ]; then echo "no answer after $(PROOF_OPEN_TIMEOUT) s"; \
	    else echo "no answer"; fi > $$folder/answer; \
	  fi; \
	else \
	  MUTANT_TOP=$(PROOF_SCOPE_$*) MUTANT_OUT=$$folder MUTANT_CLOCKS='$(PROOF_CLOCKS)' MUTANT_RESETS='$(PROOF_RESETS)' \
	  MUTANT_CONSTANTS='$(PROOF_CONSTANTS)' \
	  MUTANT_RTL='$(abspath $(RTL_FILES))' MUTANT_EDITED_RTL="$$(printf "$$folder/rtl/%s " $(notdir $(RTL_FILES)))" \
	    $(PROVE_MUTANT) > $$folder/prove.log 2>&1; \
	fi; \
	answer=$$(cat $$folder/answer 2>/dev/null || echo "no answer: the proof did not run"); \
	echo "proof $*: $$answer in $$(( $$(date +%s) - start )) s, expected $(PROOF_EXPECT_$*) ($(PROOF_SCOPE_$*))"; \
	[ "$$answer" = "$(PROOF_EXPECT_$*)" ]
