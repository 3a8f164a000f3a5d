PROOFS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROOFS_BUILD ?= $(PROOFS_ROOT)/build/mutant_proofs
include $(PROOFS_ROOT)/tools/mutant_proofs_tools.mk

PROOF_SOURCES = $(PROOFS_ROOT)/tests/mutants
PROOF_MUTANTS = park_load resume head_read_return head_read_resume take_prefetch_fresh pop_after_pop \
	pop_with_push walk_last_reset
PROOF_TABLES = table_0_read table_1_read
PROOF_GATES = tail_1_31 tail_0_8 fifo_6
PROOF_WALL = 600
PROOF_FIX_RTL = $(PROOFS_ROOT)/build/fix/rtl

export PROOF_WALL
prove = $(PROOF_SOURCES)/prove.sh $(1) $(2) $(3) $(4)

# a pool bank with each mutant against the design, under the walk start that
# the quadrant gives, and that start proved in the quadrant under the top's
# tick barrier; undecided or failed is a failure
.PHONY: mutant-proofs mutant-proofs-bad $(addprefix mutant-proof-,$(PROOF_MUTANTS) $(PROOF_TABLES)) \
	$(addprefix mutant-proof-gate_,$(PROOF_GATES)) mutant-proof-contract mutant-proof-tick_count
mutant-proofs: $(addprefix mutant-proof-,$(PROOF_MUTANTS) $(PROOF_TABLES)) mutant-proof-contract \
	mutant-proof-tick_count $(addprefix mutant-proof-gate_,$(PROOF_GATES))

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

# the fan-out lookup of the fixed top and its entry distributor, with a table
# macro that also reads while it writes
$(addprefix mutant-proof-,$(PROOF_TABLES)): mutant-proof-%: fix-rtl
	PROOF_RTL=$(PROOF_FIX_RTL) $(call prove,$(PROOFS_BUILD)/$*,fanout_table.sby,fanout_copies.py,--mutant $*)

# Each bad case edits the gate or register of a proved mutant so that an
# output changes, and passes only when the proof fails. The prefetch and pop
# cases start both copies with 511 of the 512 fresh words taken, since those
# gates act only once the fresh words are used up, and look for a trace at the
# bank's ports alone. The clock-gate cases hold the inverted gate open and
# look for a trace of up to 30 steps, each a clock edge or a reset change.
define expect_failure
	! ( $(2) )
	grep -q "DONE (FAIL, rc=2)" $(1)/sby.log
	grep -q "summary:   failed assertion $(3)" $(1)/sby.log
endef

mutant-proofs-bad: fix-rtl
	$(call expect_failure,$(PROOFS_BUILD)/bad_chain_read,$(call prove,$(PROOFS_BUILD)/bad_chain_read,bank_miter.sby,pool_bank_copies.py,--mutant chain_read),bank_proof)
	$(call expect_failure,$(PROOFS_BUILD)/bad_contract,$(call prove,$(PROOFS_BUILD)/bad_contract,bank_contract.sby,pool_bank_copies.py,--break-barrier),quadrant_proof)
	$(call expect_failure,$(PROOFS_BUILD)/bad_take_prefetch,$(call prove,$(PROOFS_BUILD)/bad_take_prefetch,bank_miter_deep.sby,pool_bank_copies.py,--mutant take_prefetch_recycle --fresh-used 511),bank_proof)
	$(call expect_failure,$(PROOFS_BUILD)/bad_pop_after_pop,$(call prove,$(PROOFS_BUILD)/bad_pop_after_pop,bank_miter_deep.sby,pool_bank_copies.py,--mutant pop_unguarded --fresh-used 511),bank_proof)
	$(call expect_failure,$(PROOFS_BUILD)/bad_pop_with_push,$(call prove,$(PROOFS_BUILD)/bad_pop_with_push,bank_miter_deep.sby,pool_bank_copies.py,--mutant pop_with_return --fresh-used 511),bank_proof)
	$(call expect_failure,$(PROOFS_BUILD)/bad_walk_last,$(call prove,$(PROOFS_BUILD)/bad_walk_last,bank_miter.sby,pool_bank_copies.py,--mutant walk_last_every_cycle),bank_proof)
	$(call expect_failure,$(PROOFS_BUILD)/bad_tick_count_carry,$(call prove,$(PROOFS_BUILD)/bad_tick_count_carry,tick_count.sby,rtl_copies.py,--edit tick_count_carry tick_barrier),tick_count_proof.* at tick_count_proof.sv)
	$(call expect_failure,$(PROOFS_BUILD)/bad_tick_count_bit_24,$(call prove,$(PROOFS_BUILD)/bad_tick_count_bit_24,tick_count.sby,rtl_copies.py,--edit tick_count_bit_24 tick_barrier),tick_count_proof.* at tick_count_proof.sv)
	$(call expect_failure,$(PROOFS_BUILD)/bad_table_0,PROOF_RTL=$(PROOF_FIX_RTL) $(call prove,$(PROOFS_BUILD)/bad_table_0,fanout_table.sby,fanout_copies.py,--mutant table_0_no_read),fanout_table_miter)
	$(call expect_failure,$(PROOFS_BUILD)/bad_table_1,PROOF_RTL=$(PROOF_FIX_RTL) $(call prove,$(PROOFS_BUILD)/bad_table_1,fanout_table.sby,fanout_copies.py,--mutant table_1_no_read),fanout_table_miter)
	$(call expect_failure,$(PROOFS_BUILD)/bad_gate_tail_1_31,$(call prove,$(PROOFS_BUILD)/bad_gate_tail_1_31,gate_bad.sby,slot_store_copies.py,--gate tail_1_31 --open),gate_proof.* at slot_store.sv)
	$(call expect_failure,$(PROOFS_BUILD)/bad_gate_tail_0_8,$(call prove,$(PROOFS_BUILD)/bad_gate_tail_0_8,gate_bad.sby,slot_store_copies.py,--gate tail_0_8 --open),gate_proof.* at slot_store.sv)
	$(call expect_failure,$(PROOFS_BUILD)/bad_gate_fifo_6,$(call prove,$(PROOFS_BUILD)/bad_gate_fifo_6,gate_bad.sby,slot_store_copies.py,--gate fifo_6 --open),gate_proof.* at slot_store.sv)
	@echo "every proof fails on its broken copy as expected"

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
