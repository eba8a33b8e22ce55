# Proofs that a mutant of rtl/ changes no output
# A copy of rtl/ gets one edit (a sed expression, or a perl one for an edit over several
# lines), and the module PROOF_SCOPE_NAME of the copy is proved against that of rtl/ in
# a sequential miter from a start of zeros. A proof passes only on the answer that its
# entry expects: equivalent for a mutant, different for a control, whose edit is a real
# change. An edit that changes nothing fails, as do a time-out and any other answer.

PROOFS_DIR := $(BUILD_DIR)/proofs
PROOF_TIMEOUT ?= 3600
PROOF_KIT_MODEL_64x64 := $(KIT_SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_SRAM_DIR)/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
PROOF_KIT_BOXES := $(KIT_SRAM_VERILOG)

PROOFS := loop_read_enable loop_word_decode_slot0 loop_word_decode_slot1 search_position estimate_reset \
  loop_write_lost

# sram_64x64: A_REN stuck at 1
PROOF_FILE_loop_read_enable := sram_64x64.sv
PROOF_SED_loop_read_enable := s/\.A_REN       (~write)/.A_REN       (1'"'"'b1)/
PROOF_SCOPE_loop_read_enable := loop_filters
PROOF_MODELS_loop_read_enable := $(PROOF_KIT_MODEL_64x64)
PROOF_EXPECT_loop_read_enable := equivalent

# loop_filters: the 2'd1 item of the load decode also selects the pending fields, in one slot
PROOF_FILE_loop_word_decode_slot0 := loop_filters.sv
PROOF_SED_loop_word_decode_slot0 := s/^\( *\)slot_loop\[s\]\.count     <= state_capture\[59:52\];/&\n\1if (s == 0) begin slot_loop[s].pending_frequency <= state_capture[23:0]; slot_loop[s].pending_drift <= state_capture[47:24]; end/
PROOF_SCOPE_loop_word_decode_slot0 := loop_filters
PROOF_CUT_loop_word_decode_slot0 := sram_64x64
PROOF_EXPECT_loop_word_decode_slot0 := equivalent

PROOF_FILE_loop_word_decode_slot1 := loop_filters.sv
PROOF_SED_loop_word_decode_slot1 := s/^\( *\)slot_loop\[s\]\.count     <= state_capture\[59:52\];/&\n\1if (s == 1) begin slot_loop[s].pending_frequency <= state_capture[23:0]; slot_loop[s].pending_drift <= state_capture[47:24]; end/
PROOF_SCOPE_loop_word_decode_slot1 := loop_filters
PROOF_CUT_loop_word_decode_slot1 := sram_64x64
PROOF_EXPECT_loop_word_decode_slot1 := equivalent

# sequencer: a start of the searched context moves the search's count also while no search runs
PROOF_FILE_search_position := sequencer.sv
PROOF_SED_search_position := s/assign start_of_searched_context = start_request && search_state != SEARCH_IDLE && /assign start_of_searched_context = start_request \&\& /
PROOF_SCOPE_search_position := sequencer
PROOF_EXPECT_search_position := equivalent

# pilot_estimator: estimate_valid without its reset, proved in the block with the other
# regions cut at their ports
PROOF_FILE_estimate_reset := pilot_estimator.sv
PROOF_PERL_estimate_reset := s/  always_ff \@\(posedge clk or negedge reset_n\) begin\n    if \(!reset_n\) begin\n      estimate_valid <= 1.b0;\n    end else begin\n      estimate_valid <= fit3_valid;\n    end\n  end/  always_ff \@(posedge clk) begin\n    estimate_valid <= fit3_valid;\n  end/
PROOF_SCOPE_estimate_reset := saloum_sync
PROOF_CUT_estimate_reset := input_stage cordic_vector symbol_buffer correlator cordic_rotate rotator reg_port reg_file \
  clock_gate clock_mux reset_sync sync_cell sram_64x64 sram_512x32 sram_512x32_2p sram_512x16
PROOF_EXPECT_estimate_reset := equivalent

# Control: the loop-state store loses every write, which a status read shows
PROOF_FILE_loop_write_lost := sram_64x64.sv
PROOF_SED_loop_write_lost := s/\.A_WEN       (write)/.A_WEN       (1'"'"'b0)/
PROOF_SCOPE_loop_write_lost := loop_filters
PROOF_MODELS_loop_write_lost := $(PROOF_KIT_MODEL_64x64)
PROOF_EXPECT_loop_write_lost := different

.PHONY: proofs
proofs:
	@status=0; \
	for name in $(PROOFS); do \
	  $(MAKE) --no-print-directory proof-$$name || status=1; \
	done; \
	exit $$status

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
	PROOF_SCOPE=$(PROOF_SCOPE_$*) PROOF_OUT=$$folder/miter.aig \
	PROOF_MODELS='$(PROOF_MODELS_$*)' PROOF_BOXES='$(if $(PROOF_MODELS_$*),,$(PROOF_KIT_BOXES))' \
	PROOF_CUT='$(PROOF_CUT_$*)' \
	PROOF_GOLD='$(abspath $(RTL_FILES))' PROOF_GATE="$$(printf "$$folder/rtl/%s " $(notdir $(RTL_FILES)))" \
	  yosys -q -l $$folder/miter.log -c tb/proofs/miter.tcl > /dev/null || { echo "proof $*: the miter was not built"; exit 1; }; \
	start=$$(date +%s); \
	timeout $(PROOF_TIMEOUT) yosys-abc -c "read_aiger $$folder/miter.aig; print_stats; dprove -v" > $$folder/prove.log 2>&1; \
	code=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if grep -q 'Networks are equivalent' $$folder/prove.log; then answer=equivalent; \
	elif grep -qi 'Networks are not equivalent\|asserted in frame' $$folder/prove.log; then answer=different; \
	elif [ $$code = 124 ]; then answer="no answer after $(PROOF_TIMEOUT) s"; \
	else answer="no answer"; fi; \
	echo "proof $*: $$answer in $$seconds s, expected $(PROOF_EXPECT_$*) ($(PROOF_SCOPE_$*), $$(grep -m 1 'lat =' $$folder/prove.log | sed 's/.*lat = *\([0-9]*\).*/\1 registers/'))"; \
	[ "$$answer" = "$(PROOF_EXPECT_$*)" ]
