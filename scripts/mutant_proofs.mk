PROOFS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROOFS_BUILD ?= $(PROOFS_ROOT)/build/mutant_proofs
include $(PROOFS_ROOT)/tools/mutant_proofs_tools.mk

PROOF_SOURCES = $(PROOFS_ROOT)/tests/mutants
PROOF_MUTANTS = park_load resume head_read_return head_read_resume take_prefetch_fresh pop_after_pop \
	pop_with_push walk_last_reset return_word_load
PROOF_TABLES = table_0_read table_1_read
PROOF_GATES = tail_1_31 tail_0_8 fifo_6
PROOF_TOP = read_during_write source_decode fanout_decode
PROOF_PARITY = marker_hit_parity parity_hold
PROOF_WALL = 600

export PROOF_WALL
prove = $(PROOF_SOURCES)/prove.sh $(1) $(2) $(3) $(4)

# a pool bank with each mutant against the design, under the walk start that
# the quadrant gives, and that start proved in the quadrant under the top's
# tick barrier; undecided or failed is a failure
.PHONY: mutant-proofs mutant-proofs-bad $(addprefix mutant-proof-,$(PROOF_MUTANTS) $(PROOF_TABLES) $(PROOF_TOP)) \
	$(addprefix mutant-proof-gate_,$(PROOF_GATES)) $(addprefix mutant-proof-distributor_,$(PROOF_PARITY)) \
	mutant-proof-marker_parity mutant-proof-table_port mutant-proof-contract mutant-proof-tick_count \
	mutant-proof-credits mutant-proof-free_head_empty mutant-proof-port_write mutant-proof-port_request \
	mutant-proof-pop_read_1_reset mutant-proof-gate_ingress_link_1_0
mutant-proofs: $(addprefix mutant-proof-,$(PROOF_MUTANTS) $(PROOF_TABLES) $(PROOF_TOP)) mutant-proof-contract \
	mutant-proof-tick_count $(addprefix mutant-proof-gate_,$(PROOF_GATES)) \
	$(addprefix mutant-proof-distributor_,$(PROOF_PARITY)) mutant-proof-marker_parity mutant-proof-table_port \
	mutant-proof-credits mutant-proof-free_head_empty

# Proofs that fail or are undecided on the gated RTL, each a listed miss with
# its cause (Project checks chapter): each is run, reported as a miss while it
# fails, and fails the group once it passes, so that it leaves the list. The
# survivors that they answered are open.
PROOF_MISSES = mutant-proof-pop_read_1_reset:the_pool_bank_idle_output_differs_after_a_reset \
	mutant-proof-gate_ingress_link_1_0:a_real_difference_at_the_head_word_on_the_gated_RTL \
	mutant-proof-port_write:a_real_difference_at_fanout_write_on_the_gated_RTL \
	mutant-proof-port_request:undecided_by_property-directed_reachability_within_the_wall \
	unit-property-row_sequencer:undecided_within_the_wall_on_the_gated_RTL

.PHONY: mutant-proof-misses
mutant-proof-misses:
	@status=0; for entry in $(PROOF_MISSES); do \
		target=$${entry%%:*}; reason=$$(echo $${entry#*:} | tr _ ' '); \
		if $(MAKE) --no-print-directory $$target > $(PROOFS_BUILD)/$$target.miss.log 2>&1; then \
			echo "FAIL $$target: listed as a miss, but passes: take it off the list"; status=1; \
		else echo "MISS $$target: $$reason (listed)"; fi; \
	done; exit $$status

$(addprefix mutant-proof-,$(PROOF_MUTANTS)): mutant-proof-%:
	$(call prove,$(PROOFS_BUILD)/$*,bank_miter.sby,pool_bank_copies.py,--mutant $*)

mutant-proof-contract:
	$(call prove,$(PROOFS_BUILD)/contract,bank_contract.sby,pool_bank_copies.py,)

# TICK_COUNT from any state, so that every carry is taken
mutant-proof-tick_count:
	$(call prove,$(PROOFS_BUILD)/tick_count,tick_count.sby,rtl_copies.py,tick_barrier)

# a slot store with the clock-gate cell's latch and both clock edges, the
# register behind one gate kept once with the clock inverted at the cell and
# once as designed
$(addprefix mutant-proof-gate_,$(PROOF_GATES)): mutant-proof-gate_%:
	$(call prove,$(PROOFS_BUILD)/gate_$*,gate.sby,slot_store_copies.py,--gate $*)

# the fan-out lookup and its entry distributor, with a table
# macro that also reads while it writes
$(addprefix mutant-proof-,$(PROOF_TABLES)): mutant-proof-%:
	$(call prove,$(PROOFS_BUILD)/$*,fanout_table.sby,fanout_copies.py,--mutant $*)

# a slot store bank's macro that also reads while it writes, with the kit
# model's write-through; the slot store never writes while the bank walks
mutant-proof-read_during_write:
	$(call prove,$(PROOFS_BUILD)/read_during_write,bank_miter_through.sby,pool_bank_copies.py,--mutant read_during_write)

# pop_read_1 without its reset, left as it was by a reset between two edges
mutant-proof-pop_read_1_reset:
	$(call prove,$(PROOFS_BUILD)/pop_read_1_reset,bank_miter_async.sby,pool_bank_copies.py,--mutant pop_read_1_reset)

# the decoders' correction without a parity error, at the source lookup with
# the row sequencer and at the fan-out lookup with the distributor
mutant-proof-source_decode:
	$(call prove,$(PROOFS_BUILD)/source_decode,source_decode.sby,source_copies.py,--mutant decode_parity)

mutant-proof-fanout_decode:
	$(call prove,$(PROOFS_BUILD)/fanout_decode,fanout_decode.sby,fanout_copies.py,--mutant decode_parity)

# an ingress arbiter FIFO entry's gate with the inverted clock
mutant-proof-gate_ingress_link_1_0:
	$(call prove,$(PROOFS_BUILD)/gate_ingress_link_1_0,ingress_gate.sby,ingress_copies.py,--gate link_1_0)

# the distributor with the mutants of tick_parity, whose downlink words
# agree but for the parity bit of a word without an entry
$(addprefix mutant-proof-distributor_,$(PROOF_PARITY)): mutant-proof-distributor_%:
	$(call prove,$(PROOFS_BUILD)/distributor_$*,distributor_parity.sby,tick_parity_copies.py,--mutant $*)

# two slot stores with both clock edges, one of which takes that parity bit
# from an input of its own
mutant-proof-marker_parity:
	$(call prove,$(PROOFS_BUILD)/marker_parity,marker_parity.sby,tick_parity_copies.py,--mutant marker_hit_parity)

# the register port's table timing, which the table proofs take as given
PROOF_PORT_MODULES = router_pkg sync_2ff secded_encode_32 secded_encode_64 register_port

mutant-proof-table_port:
	$(call prove,$(PROOFS_BUILD)/table_port,table_port.sby,rtl_copies.py,$(PROOF_PORT_MODULES))

# the register port's fan-out table port with the mutants of fanout_write and
# fanout_req, both clocks free and each reset free to change at any step
mutant-proof-port_write:
	$(call prove,$(PROOFS_BUILD)/port_write,port_write.sby,port_copies.py,--mutant fanout_write_inverted)

mutant-proof-port_request:
	$(call prove,$(PROOFS_BUILD)/port_request,port_request.sby,port_copies.py,--mutant fanout_req_reset)

# free_head loaded while the free list is empty, with one word of the SRAM
# kept for each copy; a walk reads only words of a list
mutant-proof-free_head_empty:
	$(call prove,$(PROOFS_BUILD)/free_head_empty,bank_miter_watched.sby,pool_bank_copies.py,--mutant free_head_empty)

# the credits that the inverted-gate proofs take as the senders': the entry
# distributor and a quadrant's spike ingress send only against one
PROOF_CREDIT_MODULES = router_pkg entry_distributor spike_ingress

mutant-proof-credits:
	$(call prove,$(PROOFS_BUILD)/credits,credit.sby,rtl_copies.py,$(PROOF_CREDIT_MODULES))

# Each bad case edits the gate or register of a proved mutant so that an
# output changes, and passes only when the proof fails. The prefetch, pop and
# return cases start both copies with 511 of the 512 fresh words taken, since
# those gates act only once the fresh words are used up. The deep bank cases
# and the decoder cases look for a trace at the outputs alone. The clock-gate cases hold the inverted gate open and
# look for a trace of up to 30 steps, each a clock edge or a reset change.
# The stale free_head shows only at a second pop from a list of two words, 22
# cycles after reset, which the SMT engine did not reach within 300 s, so its
# search runs on the AIG engine.
define expect_failure
	! ( $(2) )
	grep -q "DONE (FAIL, rc=2)" $(1)/sby.log
	grep -q "summary:   failed assertion $(3)" $(1)/sby.log
endef

PROOF_BAD_CASES = chain_read contract take_prefetch pop_after_pop pop_with_push walk_last \
	tick_count_carry tick_count_bit_24 table_0 table_1 gate_tail_1_31 gate_tail_0_8 \
	gate_fifo_6 return_word never_read pop_read_1 free_head source_decode \
	fanout_decode gate_ingress distributor_parity marker_parity table_port_index table_port_request \
	credits_down credits_up port_write port_request

PROOF_BAD_chain_read = bank_miter.sby pool_bank_copies.py --mutant chain_read
PROOF_BAD_MATCH_chain_read = bank_proof
PROOF_BAD_contract = bank_contract.sby pool_bank_copies.py --break-barrier
PROOF_BAD_MATCH_contract = quadrant_proof
PROOF_BAD_take_prefetch = bank_miter_deep.sby pool_bank_copies.py --mutant take_prefetch_recycle --fresh-used 511
PROOF_BAD_MATCH_take_prefetch = bank_proof
PROOF_BAD_pop_after_pop = bank_miter_deep.sby pool_bank_copies.py --mutant pop_unguarded --fresh-used 511
PROOF_BAD_MATCH_pop_after_pop = bank_proof
PROOF_BAD_pop_with_push = bank_miter_deep.sby pool_bank_copies.py --mutant pop_with_return --fresh-used 511
PROOF_BAD_MATCH_pop_with_push = bank_proof
PROOF_BAD_walk_last = bank_miter.sby pool_bank_copies.py --mutant walk_last_every_cycle
PROOF_BAD_MATCH_walk_last = bank_proof
PROOF_BAD_tick_count_carry = tick_count.sby rtl_copies.py --edit tick_count_carry tick_barrier
PROOF_BAD_MATCH_tick_count_carry = tick_count_proof.* at tick_count_proof.sv
PROOF_BAD_tick_count_bit_24 = tick_count.sby rtl_copies.py --edit tick_count_bit_24 tick_barrier
PROOF_BAD_MATCH_tick_count_bit_24 = tick_count_proof.* at tick_count_proof.sv
PROOF_BAD_table_0 = fanout_table.sby fanout_copies.py --mutant table_0_no_read
PROOF_BAD_MATCH_table_0 = fanout_table_miter
PROOF_BAD_table_1 = fanout_table.sby fanout_copies.py --mutant table_1_no_read
PROOF_BAD_MATCH_table_1 = fanout_table_miter
PROOF_BAD_gate_tail_1_31 = gate_bad.sby slot_store_copies.py --gate tail_1_31 --open
PROOF_BAD_MATCH_gate_tail_1_31 = gate_proof.* at slot_store.sv
PROOF_BAD_gate_tail_0_8 = gate_bad.sby slot_store_copies.py --gate tail_0_8 --open
PROOF_BAD_MATCH_gate_tail_0_8 = gate_proof.* at slot_store.sv
PROOF_BAD_gate_fifo_6 = gate_bad.sby slot_store_copies.py --gate fifo_6 --open
PROOF_BAD_MATCH_gate_fifo_6 = gate_proof.* at slot_store.sv
PROOF_BAD_return_word = bank_miter_deep.sby pool_bank_copies.py --mutant return_word_read --fresh-used 511
PROOF_BAD_MATCH_return_word = bank_proof
PROOF_BAD_never_read = bank_miter_deep.sby pool_bank_copies.py --mutant never_read
PROOF_BAD_MATCH_never_read = bank_proof
PROOF_BAD_pop_read_1 = bank_miter_deep.sby pool_bank_copies.py --mutant pop_read_1_stuck --fresh-used 511
PROOF_BAD_MATCH_pop_read_1 = bank_proof
PROOF_BAD_free_head = bank_miter_watched_bad.sby pool_bank_copies.py --mutant free_head_stale --fresh-used 511
PROOF_BAD_MATCH_free_head = bank_proof.*u_bank.address at pool_bank_miter.sv
PROOF_BAD_source_decode = source_decode_bad.sby source_copies.py --mutant decode_no_correction
PROOF_BAD_MATCH_source_decode = source_decode_miter
PROOF_BAD_fanout_decode = fanout_table_bad.sby fanout_copies.py --mutant decode_no_correction
PROOF_BAD_MATCH_fanout_decode = fanout_table_miter
PROOF_BAD_gate_ingress = ingress_gate_bad.sby ingress_copies.py --gate link_1_0 --open
PROOF_BAD_MATCH_gate_ingress = ingress_gate_proof.* at ingress_arbiter.sv
PROOF_BAD_distributor_parity = distributor_parity_bad.sby tick_parity_copies.py --mutant parity_in_entries
PROOF_BAD_MATCH_distributor_parity = distributor_parity_miter
PROOF_BAD_marker_parity = marker_parity_bad.sby tick_parity_copies.py --mutant marker_hit_parity
PROOF_BAD_MATCH_marker_parity = marker_parity_proof
PROOF_BAD_table_port_index = table_port.sby rtl_copies.py --edit fanout_index_every_cycle $(PROOF_PORT_MODULES)
PROOF_BAD_MATCH_table_port_index = table_port_proof.fanout_held at
PROOF_BAD_table_port_request = table_port.sby rtl_copies.py --edit fanout_req_held $(PROOF_PORT_MODULES)
PROOF_BAD_MATCH_table_port_request = table_port_proof.fanout_gap at
PROOF_BAD_credits_down = credit_bad.sby rtl_copies.py --edit distributor_marker_free $(PROOF_CREDIT_MODULES)
PROOF_BAD_MATCH_credits_down = credit_proof.*down_sent at
PROOF_BAD_credits_up = credit_bad.sby rtl_copies.py --edit ingress_marker_free $(PROOF_CREDIT_MODULES)
PROOF_BAD_MATCH_credits_up = credit_proof.up_sent at
PROOF_BAD_port_write = port_write.sby port_copies.py --mutant fanout_write_output
PROOF_BAD_MATCH_port_write = port_write_miter.fanout_write_agrees at
PROOF_BAD_port_request = port_request.sby port_copies.py --mutant fanout_req_held
PROOF_BAD_MATCH_port_request = port_request_miter.table_active_agrees at

.PHONY: $(addprefix mutant-proof-bad-,$(PROOF_BAD_CASES))
mutant-proofs-bad: $(addprefix mutant-proof-bad-,$(PROOF_BAD_CASES))
	@echo "every proof fails on its broken copy as expected"

$(addprefix mutant-proof-bad-,$(PROOF_BAD_CASES)): mutant-proof-bad-%:
	$(call expect_failure,$(PROOFS_BUILD)/bad_$*,$(call prove,$(PROOFS_BUILD)/bad_$*,$(word 1,$(PROOF_BAD_$*)),$(word 2,$(PROOF_BAD_$*)),$(wordlist 3,99,$(PROOF_BAD_$*))),$(PROOF_BAD_MATCH_$*))

# a bank-level trace of a mutant that changes an output, for a port test
PROOF_FRESH_USED ?= 511
mutant-trace-%:
	! ( $(call prove,$(PROOFS_BUILD)/trace_$*,bank_miter_deep.sby,pool_bank_copies.py,--mutant $* --fresh-used $(PROOF_FRESH_USED)) )
	grep -q "DONE (FAIL, rc=2)" $(PROOFS_BUILD)/trace_$*/sby.log

# the quadrant testbench on the design, and on a copy whose walk_started
# keeps its value through the core reset, where it must fail on tick 0
QUADRANT_BENCH_SEEDS = 1 2
QUADRANT_BENCH_BUILD = $(PROOFS_BUILD)/quadrant_bench

.PHONY: quadrant-bench quadrant-bench-bad
quadrant-bench:
	mkdir -p $(QUADRANT_BENCH_BUILD)
	cd $(PROOFS_ROOT) && for seed in $(QUADRANT_BENCH_SEEDS); do \
		$(call quadrant_simulate,tb/quadrant_tb.f,$$seed,$(QUADRANT_BENCH_BUILD)/design_$$seed.log); \
		grep -E "^(ERROR|summary)" $(QUADRANT_BENCH_BUILD)/design_$$seed.log | head -n 12; \
		tail -n 1 $(QUADRANT_BENCH_BUILD)/design_$$seed.log | grep -qx "BENCH PASS" || exit 1; \
	done

quadrant-bench-bad:
	rm -rf $(QUADRANT_BENCH_BUILD)/walk_started
	mkdir -p $(QUADRANT_BENCH_BUILD)/walk_started
	cp -r $(PROOFS_ROOT)/rtl $(QUADRANT_BENCH_BUILD)/walk_started/
	patch --quiet --forward -p1 -d $(QUADRANT_BENCH_BUILD)/walk_started < $(PROOF_SOURCES)/walk_started_reset.patch
	sed "s#^rtl/#$(QUADRANT_BENCH_BUILD)/walk_started/rtl/#" $(PROOFS_ROOT)/tb/quadrant_tb.f > $(QUADRANT_BENCH_BUILD)/walk_started/bench.f
	cd $(PROOFS_ROOT) && for seed in $(QUADRANT_BENCH_SEEDS); do \
		$(call quadrant_simulate,$(QUADRANT_BENCH_BUILD)/walk_started/bench.f,$$seed,$(QUADRANT_BENCH_BUILD)/walk_started/$$seed.log); \
		grep -m 1 "quad_ready of tick 0 came 1 cycles after the last flag" $(QUADRANT_BENCH_BUILD)/walk_started/$$seed.log || exit 1; \
		tail -n 1 $(QUADRANT_BENCH_BUILD)/walk_started/$$seed.log | grep -qx "BENCH FAIL.*" || exit 1; \
	done
	@echo "the quadrant testbench fails on the unreset walk_started as expected"
