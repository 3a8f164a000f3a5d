PROOFS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROOFS_BUILD ?= $(PROOFS_ROOT)/build/mutant_proofs
include $(PROOFS_ROOT)/tools/mutant_proofs_tools.mk

PROOF_SOURCES = $(PROOFS_ROOT)/tests/mutants
PROOF_MUTANTS = park_load resume head_read_return head_read_resume
PROOF_WALL = 600


export PROOF_WALL
prove = $(PROOF_SOURCES)/prove.sh $(1) $(2) $(3)

# a pool bank with each mutant against the design, under the walk start that
# the quadrant gives, and that start proved in the quadrant under the top's
# tick barrier; undecided or failed is a failure
.PHONY: mutant-proofs mutant-proofs-bad $(addprefix mutant-proof-,$(PROOF_MUTANTS)) mutant-proof-contract
mutant-proofs: $(addprefix mutant-proof-,$(PROOF_MUTANTS)) mutant-proof-contract

$(addprefix mutant-proof-,$(PROOF_MUTANTS)): mutant-proof-%:
	$(call prove,$(PROOFS_BUILD)/$*,bank_miter.sby,--mutant $*)

mutant-proof-contract:
	$(call prove,$(PROOFS_BUILD)/contract,bank_contract.sby,)

# a mutant that loses walked words, and a barrier that reports ready before the
# slot is drained; passes only when both proofs fail
mutant-proofs-bad:
	! ( $(call prove,$(PROOFS_BUILD)/bad_chain_read,bank_miter.sby,--mutant chain_read) )
	grep -q "DONE (FAIL" $(PROOFS_BUILD)/bad_chain_read/sby.log
	! ( $(call prove,$(PROOFS_BUILD)/bad_contract,bank_contract.sby,--break-barrier) )
	grep -q "DONE (FAIL" $(PROOFS_BUILD)/bad_contract/sby.log
	@echo "both proofs fail on the broken copies as expected"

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
