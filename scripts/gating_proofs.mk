# Clock-gating proofs. tests/gating/reference holds the ungated RTL of
# release 1.2.2 with the fix, every file of rtl/ as it was at commit 69c8e84
# (written with git show), so that the proofs run from a clean checkout.
# tests/gating/miter.py renames its modules in the build folder and puts it
# beside the unit of rtl/ in a miter with both clock edges, the gate cell as
# a latch and each macro as one free word for both copies.
GATING_BUILD = $(BUILD)/gating
GATING_PROVE = tests/gating/prove.sh
GATING_WALL ?= 1800
export GATING_WALL

# smallest first; dma_path is the DMA pass-through with its reset synchronizer
GATING_UNITS = dma_path tick_barrier quadrant_barrier row_sequencer event_egress entry_distributor \
	spike_ingress ingress_arbiter pool_bank source_lookup fanout_lookup slot_store register_port

GATING_ENGINE = abc pdr

# every register equal to the ungated one's, those loaded in every cycle
# included, since their gates open whenever the value changes
GATING_OPTIONS_dma_path = --every-register
GATING_OPTIONS_tick_barrier = --every-register
GATING_OPTIONS_quadrant_barrier = --every-register
GATING_OPTIONS_event_egress = --every-register

# With a free clock a trace may hold the clock for any number of steps, so
# k-induction never reaches past one cycle. These units take their clock from
# a source that toggles in every step, which loses no trace of a single-clock
# unit: its inputs still change in both phases and its resets at any step.
# The depth counts steps, two to a cycle.
GATING_INDUCTION = --clock-steps --depth 12
GATING_OPTIONS_spike_ingress = --every-register $(GATING_INDUCTION)
GATING_ENGINE_spike_ingress = smtbmc yices
GATING_OPTIONS_entry_distributor = --every-register $(GATING_INDUCTION)
GATING_ENGINE_entry_distributor = smtbmc yices
GATING_OPTIONS_register_port = --every-register $(GATING_INDUCTION)
GATING_OPTIONS_ingress_arbiter = --every-register $(GATING_INDUCTION)
GATING_ENGINE_ingress_arbiter = smtbmc yices
# Without the gate the output register reloads the head of an empty queue
# into the row index and parity in every idle cycle. Both are payload of
# row_valid, which the fan-out lookup reads only with an accepted row, so the
# outputs and their registers are compared while row_valid is set.
GATING_OPTIONS_row_sequencer = --every-register --qualify row_valid=row_index,row_parity $(GATING_INDUCTION)
GATING_ENGINE_row_sequencer = smtbmc yices

# The lookups' capture registers take the macro output only after a read.
# Without the gate they take it in every cycle, reset included, so at reset
# release each holds the macro's power-on output, the state both copies start
# from. The stage payloads load in every cycle without the gates.
GATING_LOOKUP_START = --start-equal capture_0=u_table_0.u_macro.A_DOUT --start-equal capture_1=u_table_1.u_macro.A_DOUT
GATING_OPTIONS_source_lookup = --every-register \
	--except '^capture_|^(read|decode|range)_(bank|issued|marker|parity|count|pointer|rows|end)$$' \
	$(GATING_LOOKUP_START) $(GATING_INDUCTION)

# A capture of the gated copy may hold a word other than its macro's for as
# long as no read comes, so the fan-out lookup's miter is inductive at no
# depth by itself. The lemmas (R. the reference, G. the gated unit) tie the
# macro outputs, the captures and each valid stage's payload between the
# copies, and keep the stage flags inside valid stages. With them one step is
# inductive, so six steps are enough and keep the base case short.
GATING_DOUT_0 = u_table_0.u_macro.A_DOUT
GATING_DOUT_1 = u_table_1.u_macro.A_DOUT
GATING_FANOUT_LEMMAS = \
	--lemma 'R.$(GATING_DOUT_0) == G.$(GATING_DOUT_0) && R.$(GATING_DOUT_1) == G.$(GATING_DOUT_1)' \
	--lemma 'R.capture_0 == G.capture_0 && R.capture_1 == G.capture_1' \
	--lemma '(G.capture_0_load || G.capture_0 == G.$(GATING_DOUT_0)) && (G.capture_1_load || G.capture_1 == G.$(GATING_DOUT_1))' \
	--lemma '!R.read_valid || (R.read_issued == G.read_issued && R.read_parity == G.read_parity && R.read_bank == G.read_bank && R.read_markers == G.read_markers)' \
	--lemma '!R.decode_valid || (R.decode_issued == G.decode_issued && R.decode_parity == G.decode_parity && R.decode_bank == G.decode_bank && R.decode_markers == G.decode_markers)' \
	--lemma '!R.check_valid || (R.check_good == G.check_good && R.check_parity == G.check_parity && R.check_markers == G.check_markers && R.check_word == G.check_word)' \
	--lemma '(R.read_valid || !R.read_issued) && (R.decode_valid || !R.decode_issued) && (R.check_valid || !(R.check_good || R.corrected || R.uncorrectable))' \
	--lemma '(G.read_valid || !G.read_issued) && (G.decode_valid || !G.decode_issued) && (G.check_valid || !(G.check_good || G.corrected || G.uncorrectable))'
GATING_OPTIONS_fanout_lookup = --every-register \
	--except '^capture_|^(read|decode|check)_(bank|issued|markers|parity|word|good)$$|^delay$$' \
	$(GATING_LOOKUP_START) $(GATING_FANOUT_LEMMAS) --clock-steps --depth 6
GATING_ENGINE_fanout_lookup = smtbmc yices
GATING_ENGINE_register_port = smtbmc yices

# The store's branch opens while store_busy is set, and the induction needs
# the rule that sets it: nothing is left in the store while it is clear. The
# downlink data, the FIFO's write item, each bank's read capture and the push
# core load in every cycle without the gate and are compared at the outputs.
GATING_STORE_LEMMA = G.store_busy || !(G.down_valid_q || G.fifo_count != 0 || G.entry_valid || G.push_valid || !(&G.bank_idle))
GATING_OPTIONS_slot_store = --every-register --except 'down_data_q|fifo_write_item|capture|push_core' \
	--lemma '$(GATING_STORE_LEMMA)' $(GATING_INDUCTION)
GATING_ENGINE_slot_store = smtbmc yices

.PHONY: gating-proofs gating-proofs-bad $(addprefix gating-proof-,$(GATING_UNITS))
gating-proofs: $(addprefix gating-proof-,$(GATING_UNITS))

$(addprefix gating-proof-,$(GATING_UNITS)): gating-proof-%:
	$(GATING_PROVE) $(GATING_BUILD)/$* --unit $* $(GATING_OPTIONS_$*) --engine "$(or $(GATING_ENGINE_$*),$(GATING_ENGINE))"

# Bad copies: one gate's enable edited in the build folder. A late copy drops
# the first cycle of every run of the enable (for a single-cycle enable, the
# load), an early copy the last cycle of every run, told by a free guess that
# the next edge confirms. Each passes only when the proof fails at the named
# assertion.
# name = unit file instance edit assertion
GATING_BAD_dma_entry_late = dma_path dma_passthrough.sv u_eastbound_entry_gate late register_u_dma_passthrough_eastbound_entry_stage
GATING_BAD_dma_exit_early = dma_path dma_passthrough.sv u_westbound_exit_gate early output_westbound_out
GATING_BAD_tick_input_late = tick_barrier tick_barrier.sv u_input_gate late register_(ready|phase)_in
GATING_BAD_tick_count_early = tick_barrier tick_barrier.sv u_count_gate early (register|output)_tick_count
GATING_BAD_bank_park_late = pool_bank pool_bank.sv u_park_gate late register_park_.*
GATING_BAD_bank_free_head_early = pool_bank pool_bank.sv u_free_head_gate early (register_free_head|macro_u_sram_u_macro_access_.*)
GATING_BAD_barrier_branch_early = quadrant_barrier quadrant_barrier.sv u_barrier_gate early (output|register)_(core_tick|slot_index|tick_parity)
GATING_BAD_barrier_done_late = quadrant_barrier quadrant_barrier.sv u_done_gate late register_done_seen
GATING_BAD_egress_branch_early = event_egress event_egress.sv u_egress_gate early (register_g_core_._(read|write)_pointer|output_core_event_valid|output_egress_empty)
GATING_BAD_egress_control_late = event_egress event_egress.sv u_control_gate late register_g_core_._write_pointer
GATING_BAD_ingress_branch_early = spike_ingress spike_ingress.sv u_ingress_gate early (output_up_(valid|data)|register_credits)
GATING_BAD_ingress_pin_late = spike_ingress spike_ingress.sv u_pin_gate late register_g_core_._pin_.*
GATING_BAD_ingress_credit_late = spike_ingress spike_ingress.sv u_credit_gate late register_credits
GATING_BAD_port_branch_early = register_port register_port.sv u_port_gate early register_(access_.*|done_sync|read_data|u_state_sync_.*|counter)
GATING_BAD_port_held_late = register_port register_port.sv u_held_gate late register_held_.*
GATING_BAD_distributor_branch_early = entry_distributor entry_distributor.sv u_unit_gate early (output_down_data|register_link_word)
GATING_BAD_distributor_link_late = entry_distributor entry_distributor.sv u_link_gate late (output_down_data|register_link_word)
GATING_BAD_store_branch_early = slot_store slot_store.sv u_store_gate early (output_slot_drained|register_walk_(open|started)|register_fifo_(count|write_pointer|item)|register_g_fifo_._item_q)
GATING_BAD_store_fifo_pointer_late = slot_store slot_store.sv u_fifo_pointer_gate late register_fifo_(count|write_pointer)
GATING_BAD_arbiter_branch_early = ingress_arbiter ingress_arbiter.sv u_unit_gate early register_(storage|g_link_._g_entry_._value)
GATING_BAD_arbiter_data_late = ingress_arbiter ingress_arbiter.sv u_data_gate late register_link_data
GATING_BAD_arbiter_item_late = ingress_arbiter ingress_arbiter.sv u_item_gate late (register_last_grant|output_item_.*)
GATING_BAD_event_egress_entry_late = event_egress event_egress.sv u_entry_gate late register_g_core_._g_entry_._value
GATING_BAD_event_egress_data_early = event_egress event_egress.sv u_data_gate early register_g_core_._event_data
GATING_BAD_source_fifo_late = source_lookup source_lookup.sv u_fifo_gate late register_(credits|credit_back|fill|write_select|read_select)
GATING_BAD_source_decode_early = source_lookup source_lookup.sv u_decode_gate early (register_(decode|range)_valid|output_(corrected|uncorrectable))
GATING_BAD_fanout_table_late = fanout_lookup fanout_lookup.sv u_table_gate late register_table_active
GATING_BAD_fanout_read_early = fanout_lookup fanout_lookup.sv u_read_gate early register_(read|decode)_valid

# the register port's branch closes early only after an access has crossed
# both synchronizers, deeper than its induction's base case
GATING_ENGINE_BAD_port_branch_early = bmc:smtbmc yices
GATING_DEPTH_BAD_port_branch_early = --depth 40

GATING_BAD = $(patsubst GATING_BAD_%,%,$(filter GATING_BAD_%,$(.VARIABLES)))

.PHONY: $(addprefix gating-proof-bad-,$(GATING_BAD))
gating-proofs-bad: $(addprefix gating-proof-bad-,$(GATING_BAD))
	@echo "every gating bad copy fails as expected"

gating_bad_word = $(word $(2),$(GATING_BAD_$(1)))

$(addprefix gating-proof-bad-,$(GATING_BAD)): gating-proof-bad-%:
	! $(GATING_PROVE) $(GATING_BUILD)/bad_$* --unit $(call gating_bad_word,$*,1) $(GATING_OPTIONS_$(call gating_bad_word,$*,1)) \
		--edit $(call gating_bad_word,$*,2):$(call gating_bad_word,$*,3):$(call gating_bad_word,$*,4) \
		--engine "$(or $(GATING_ENGINE_BAD_$*),$(GATING_ENGINE_$(call gating_bad_word,$*,1)),$(GATING_ENGINE))" $(GATING_DEPTH_BAD_$*)
	grep -q "DONE (FAIL, rc=2)" $(GATING_BUILD)/bad_$*/sby.log
	grep -Eq "failed assertion gating_miter\.$(call gating_bad_word,$*,5) at" $(GATING_BUILD)/bad_$*/sby.log
