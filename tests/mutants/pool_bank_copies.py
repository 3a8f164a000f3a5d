#!/usr/bin/env python3
"""Copies of the quadrant's RTL for the mutant proofs, with a design and a mutant pool_bank."""
import argparse
import pathlib
import re
import sys

QUADRANT = ["router_pkg", "quadrant", "spike_ingress", "slot_store", "event_egress",
            "quadrant_barrier", "tick_barrier"]

SRAM = """  sram_512x32 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );
"""


# The kit model's write-through: with A_REN high, a write also drives the
# written word out, and the output holds until the next access.
THROUGH = """  logic [31:0] proof_read_data_now;
  logic        through_valid;
  logic [31:0] through_data;

  always_ff @(posedge clk) begin
    if (sram_enable) begin
      through_valid <= sram_write;
      through_data <= sram_write_data;
    end
  end

  assign proof_read_data_now = through_valid ? through_data : proof_read_data;

"""

FROZEN = """  logic [31:0] proof_read_data_now;
  logic [31:0] frozen_data;

  always_ff @(posedge clk) begin
    frozen_data <= frozen_data;
  end

  assign proof_read_data_now = frozen_data;

"""

# number at the sign-off, draw, and the change as a text edit of rtl/pool_bank.sv
MUTANTS = {
    "park_load": ("quadrant 13, --seed 2",
                  "    if (walk_read_2 && hold_valid) begin\n      park_core",
                  "    if (walk_read_2) begin\n      park_core"),
    "resume": ("quadrant 104, --seed 2",
               "assign resume = !walk_read_2 && park_valid && !hold_valid;",
               "assign resume = park_valid && !hold_valid;"),
    "head_read_return": ("quadrant 25, default draw",
                         "assign head_read = !walk_read_2 && !resume && start_pending && start_allowed;",
                         "assign head_read = !resume && start_pending && start_allowed;"),
    "head_read_resume": ("quadrant 100, default draw",
                         "assign head_read = !walk_read_2 && !resume && start_pending && start_allowed;",
                         "assign head_read = !walk_read_2 && start_pending && start_allowed;"),
    "take_prefetch_fresh": ("spike_router_fix 101, --seed 10",
                            "assign take_prefetch = write_enable && !recycle_filled && !fresh_left;",
                            "assign take_prefetch = write_enable && !recycle_filled;"),
    "free_head_empty": ("quadrant 92 of --seed 13 and spike_router_fix 108 of --seed 17",
                        "    end else if (pop_read_2 && !free_empty) begin\n      free_head <= capture_next;",
                        "    end else if (pop_read_2) begin\n      free_head <= capture_next;"),
    "pop_after_pop": ("spike_router_fix 101 of --seed 12 and 93 of --seed 19",
                      "&& !recycle_full && !pop_read_1 && !free_empty;",
                      "&& !recycle_full && !free_empty;"),
    "pop_with_push": ("spike_router_fix 108, --seed 14",
                      "assign pop = !walk_read && !write_enable && !push && !prefetch_valid",
                      "assign pop = !walk_read && !write_enable && !prefetch_valid"),
    "walk_last_reset": ("quadrant 107, --seed 16",
                        "      walk_last <= 1'b0;\n    end else if (walk_read) begin\n      walk_word <= walk_address;\n      walk_last <= walk_address == tail_current;\n    end\n  end\n",
                        "    end else if (walk_read) begin\n      walk_word <= walk_address;\n    end\n  end\n\n"
                        "  always_ff @(posedge clk) begin\n    if (rst_n && walk_read) begin\n      walk_last <= walk_address == tail_current;\n    end\n  end\n"),
    "start_pending_reset": ("quadrant 96 of --seed 10 and of --seed 16",
                            "      start_pending <= 1'b0;\n      active <= 1'b0;\n    end else if (walk_begin) begin",
                            "      active <= 1'b0;\n    end else if (walk_begin) begin"),
    "pop_read_1_reset": ("quadrant 100 of --seed 21 and spike_router_fix 28 of --seed 23",
                         "      pop_read_1 <= 1'b0;\n      pop_read_2 <= 1'b0;\n    end else begin\n"
                         "      walk_read_1 <= walk_read;\n      walk_read_2 <= walk_read_1;\n      pop_read_1 <= pop;\n",
                         "      pop_read_2 <= 1'b0;\n    end else begin\n"
                         "      walk_read_1 <= walk_read;\n      walk_read_2 <= walk_read_1;\n"),
    "read_during_write": ("spike_router_fix 15 of --seed 19, A_REN high during writes", SRAM, THROUGH + SRAM),
    # mutants that change an output, for a trace
    "prefetch_clear": ("quadrant 101, --seed 10",
                       "    end else if (take_prefetch) begin\n      prefetch_valid <= 1'b0;",
                       "    end else begin\n      prefetch_valid <= 1'b0;"),
    "word_exists_free": ("quadrant 97, --seed 9",
                         "assign word_exists = word_ready || !free_empty;",
                         "assign word_exists = word_ready;"),
    "pop_empty": ("spike_router_fix 95, --seed 12",
                  "&& !recycle_full && !pop_read_1 && !free_empty;",
                  "&& !recycle_full && !pop_read_1;"),
    "return_word_load": ("quadrant 96 of --seed 14 and of --seed 15",
                         "    if (freed_to_return) begin\n      return_word <= walk_word;",
                         "    if (1'b1) begin\n      return_word <= walk_word;"),
    # bad cases, which the proof must fail on
    "take_prefetch_recycle": ("a take of a recycled word that drops the prefetched word",
                              "assign take_prefetch = write_enable && !recycle_filled && !fresh_left;",
                              "assign take_prefetch = write_enable && !fresh_left;"),
    "pop_unguarded": ("a pop in every free cycle, prefetched word or not",
                      "!push && !prefetch_valid && !fresh_left\n               && !recycle_full && !pop_read_1 && !free_empty;",
                      "!push && !fresh_left\n               && !recycle_full && !free_empty;"),
    "pop_with_return": ("a pop beside a waiting return",
                        "assign pop = !walk_read && !write_enable && !push && !prefetch_valid && !fresh_left\n               && !recycle_full",
                        "assign pop = !walk_read && !write_enable && !prefetch_valid && !fresh_left\n               "),
    "return_word_read": ("return_word loaded in every cycle with the word read now, not the word walked",
                         "    if (freed_to_return) begin\n      return_word <= walk_word;",
                         "    if (1'b1) begin\n      return_word <= walk_address;"),
    "walk_last_every_cycle": ("walk_last loaded in every cycle, not only with a walk read",
                              "    end else if (walk_read) begin\n      walk_word <= walk_address;\n      walk_last <= walk_address == tail_current;",
                              "    end else begin\n      if (walk_read) walk_word <= walk_address;\n      walk_last <= walk_address == tail_current;"),
    "free_head_every_cycle": ("free_head loaded from the read capture in every cycle without a push",
                              "    end else if (pop_read_2 && !free_empty) begin\n      free_head <= capture_next;",
                              "    end else begin\n      free_head <= capture_next;"),
    "free_head_stale": ("free_head never loaded from a pop's read, so that the head is popped again",
                        "    end else if (pop_read_2 && !free_empty) begin\n      free_head <= capture_next;",
                        "    end else if (1'b0) begin\n      free_head <= capture_next;"),
    "pop_read_1_stuck": ("pop_read_1 set at every edge, so that no pop is made",
                         "      pop_read_1 <= pop;\n", "      pop_read_1 <= 1'b1;\n"),
    "never_read": ("A_REN held low, so that the macro output keeps its first word", SRAM, FROZEN + SRAM),
    # caught by the testbench
    "chain_read": ("a mutant that loses a walked word",
                   "assign chain_read = walk_read_2 && !hold_valid && !walk_last;",
                   "assign chain_read = walk_read_2 && !walk_last;"),
}

SRAM_PORTS = """  assign sram_read_data = proof_read_data;
  assign proof_enable = sram_enable;
  assign proof_write = sram_write;
  assign proof_address = sram_address;
  assign proof_write_data = sram_write_data;
"""

HEADER = "  output logic [8:0]  write_word\n);"

PORTS = """  output logic [8:0]  write_word,

  input  logic [31:0] proof_read_data,
  output logic        proof_enable,
  output logic        proof_write,
  output logic [8:0]  proof_address,
  output logic [31:0] proof_write_data,
  output logic [STATE_BITS-1:0] proof_state,
  output logic [4:0]  proof_control
);"""

RECYCLE = """    clock_gate u_gate (
      .clk(clk),
      .enable(recycle_put && recycle_write_pointer == i),
      .scan_en(scan_en),
      .gated_clk(recycle_gated_clk[i])
    );

    always_ff @(posedge recycle_gated_clk[i]) begin
      word_q <= recycle_put_word;
    end
"""

RECYCLE_ENABLE = """    // scan_en is held low in the proof
    always_ff @(posedge clk) begin
      if (recycle_put && recycle_write_pointer == i) begin
        word_q <= recycle_put_word;
      end
    end
"""

# every register, the park words last; proof_control picks out the walk's state
REST = ("capture, free_head, free_tail, prefetch_word, return_word, recycle, walk_read_1, walk_read_2, "
        "pop_read_1, pop_read_2, walk_word, walk_last, start_pending, active, hold_valid, hold_core, "
        "hold_event, park_valid, fresh_count, prefetch_valid, free_empty, return_valid, "
        "recycle_read_pointer, recycle_write_pointer, recycle_count")
PARK = "park_core, park_event, park_next, park_last"
CONTROL = "walk_read_1, walk_read_2, park_valid, hold_valid, start_pending"
REST_BITS = 27 + 4 * 9 + 4 * 9 + 4 + 9 + 1 + 2 + 1 + 2 + 16 + 1 + 10 + 3 + 2 + 2 + 3
STATE_BITS = REST_BITS + 2 + 16 + 9 + 1


def edit(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"pool_bank_copies: expected one '{old.strip()[:60]}' in the RTL, found {text.count(old)}")
    return text.replace(old, new)


def drop_assertions(text):
    # the formal front end takes no concurrent assertions; they are checks, not logic
    text, count = re.subn(r"(\w+:\s*)?assert property \(.*?\);\n", "", text, flags=re.S)
    return text


def make_copy(rtl, name, mutant, fresh_used):
    text = drop_assertions(rtl)
    if fresh_used:
        text = edit(text, "fresh_count <= '0;", f"fresh_count <= 10'd{fresh_used};")
    if mutant:
        text = edit(text, MUTANTS[mutant][1], MUTANTS[mutant][2])
    if mutant == "pop_read_1_reset":
        # A reset pulse between two clock edges leaves the register as it
        # was; the proof's reset lasts a cycle, so the register takes any
        # value at an edge in reset.
        text = edit(text, "  // walk reads, decided from registers only",
                    "  (* anyseq *) logic pop_read_1_kept;\n\n"
                    "  always_ff @(posedge clk) begin\n    pop_read_1 <= rst_n ? pop : pop_read_1_kept;\n  end\n\n"
                    "  // walk reads, decided from registers only")
    text = edit(text, "module pool_bank (", f"module {name} #(parameter int STATE_BITS = {STATE_BITS}) (")
    text = edit(text, HEADER, PORTS)
    if "proof_read_data_now" in text:
        text = edit(text, SRAM, SRAM_PORTS.replace("= proof_read_data;", "= proof_read_data_now;"))
    else:
        text = edit(text, SRAM, SRAM_PORTS)
    text = edit(text, RECYCLE, RECYCLE_ENABLE)
    text = edit(text, "  assign sram_address = use_capture",
                f"  assign proof_state = {{{REST}, {PARK}}};\n"
                f"  assign proof_control = {{{CONTROL}}};\n\n  assign sram_address = use_capture")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--mutant", choices=sorted(MUTANTS))
    # for the contract's bad case: quad_ready without the drained slot
    parser.add_argument("--break-barrier", action="store_true")
    # fresh words taken at reset in both copies, to reach the prefetch in a
    # few cycles
    parser.add_argument("--fresh-used", type=int, default=0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rtl_dir = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for module in QUADRANT:
        text = drop_assertions((rtl_dir / f"{module}.sv").read_text())
        if module == "quadrant_barrier" and args.break_barrier:
            text = edit(text, "(&done_seen) & slot_drained & egress_empty", "(&done_seen) & egress_empty")
        (out / f"{module}.sv").write_text(text)
    rtl = (rtl_dir / "pool_bank.sv").read_text()
    (out / "pool_bank_design.sv").write_text(make_copy(rtl, "pool_bank_design", None, args.fresh_used))
    if args.mutant:
        (out / "pool_bank_mutant.sv").write_text(make_copy(rtl, "pool_bank_mutant", args.mutant, args.fresh_used))
        print(f"{args.mutant}: {MUTANTS[args.mutant][0]}")


if __name__ == "__main__":
    main()
