#!/usr/bin/env python3
"""Copies of the quadrant's RTL for the mutant proofs, with a design and a mutant pool_bank."""
import argparse
import pathlib
import re
import sys

QUADRANT = ["router_pkg", "quadrant", "spike_ingress", "slot_store", "event_egress",
            "quadrant_barrier", "tick_barrier"]

# the macro instance, whatever its clock
SRAM = re.compile(r"  sram_512x32 u_sram \(\n.*?\n  \);\n", re.S)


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

# number at the sign-off, draw, and the change as text edits of rtl/pool_bank.sv;
# an edit of a gate's enable leaves whatever follows the expression in place
MUTANTS = {
    "park_load": ("quadrant 13, --seed 2",
                  [("assign park_load = walk_read_2 && hold_valid", "assign park_load = walk_read_2")]),
    "resume": ("quadrant 104, --seed 2",
               [("assign resume = !walk_read_2 && park_valid && !hold_valid;",
                 "assign resume = park_valid && !hold_valid;")]),
    "head_read_return": ("quadrant 25, default draw",
                         [("assign head_read = !walk_read_2 && !resume && start_pending && start_allowed;",
                           "assign head_read = !resume && start_pending && start_allowed;")]),
    "head_read_resume": ("quadrant 100, default draw",
                         [("assign head_read = !walk_read_2 && !resume && start_pending && start_allowed;",
                           "assign head_read = !walk_read_2 && start_pending && start_allowed;")]),
    "take_prefetch_fresh": ("spike_router_fix 101, --seed 10",
                            [("assign take_prefetch = write_enable && !recycle_filled && !fresh_left;",
                              "assign take_prefetch = write_enable && !recycle_filled;")]),
    "free_head_empty": ("quadrant 92 of --seed 13 and spike_router_fix 108 of --seed 17",
                        [("assign free_head_load = push || (pop_read_2 && !free_empty)",
                          "assign free_head_load = push || pop_read_2")]),
    "pop_after_pop": ("spike_router_fix 101 of --seed 12 and 93 of --seed 19",
                      [("&& !recycle_full && !pop_read_1 && !free_empty;", "&& !recycle_full && !free_empty;")]),
    "pop_with_push": ("spike_router_fix 108, --seed 14",
                      [("assign pop = !walk_read && !write_enable && !push && !prefetch_valid",
                        "assign pop = !walk_read && !write_enable && !prefetch_valid")]),
    "walk_last_reset": ("quadrant 107, --seed 16",
                        [("      walk_last <= 1'b0;\n", ""),
                         ("      walk_last <= walk_address == tail_current;\n    end\n  end\n",
                          "    end\n  end\n\n"
                          "  always_ff @(posedge walk_clk) begin\n    if (rst_n) begin\n"
                          "      walk_last <= walk_address == tail_current;\n    end\n  end\n")]),
    "start_pending_reset": ("quadrant 96 of --seed 10 and of --seed 16",
                            [("      start_pending <= 1'b0;\n      active <= 1'b0;\n    end else if (walk_begin) begin",
                              "      active <= 1'b0;\n    end else if (walk_begin) begin")]),
    "pop_read_1_reset": ("quadrant 100 of --seed 21 and spike_router_fix 28 of --seed 23",
                         [("      pop_read_1 <= 1'b0;\n      pop_read_2 <= 1'b0;\n    end else begin\n"
                           "      walk_read_1 <= walk_read;\n      walk_read_2 <= walk_read_1;\n      pop_read_1 <= pop;\n",
                           "      pop_read_2 <= 1'b0;\n    end else begin\n"
                           "      walk_read_1 <= walk_read;\n      walk_read_2 <= walk_read_1;\n")]),
    "read_during_write": ("spike_router_fix 15 of --seed 19, A_REN high during writes", []),
    # mutants that change an output, for a trace
    "prefetch_clear": ("quadrant 101, --seed 10",
                       [("    end else if (take_prefetch) begin\n      prefetch_valid <= 1'b0;",
                         "    end else begin\n      prefetch_valid <= 1'b0;")]),
    "word_exists_free": ("quadrant 97, --seed 9",
                         [("assign word_exists = word_ready || !free_empty;", "assign word_exists = word_ready;")]),
    "pop_empty": ("spike_router_fix 95, --seed 12",
                  [("&& !recycle_full && !pop_read_1 && !free_empty;", "&& !recycle_full && !pop_read_1;")]),
    "return_word_load": ("quadrant 96 of --seed 14 and of --seed 15",
                         [("assign return_load = freed_to_return", "assign return_load = 1'b1")]),
    # bad cases, which the proof must fail on
    "take_prefetch_recycle": ("a take of a recycled word that drops the prefetched word",
                              [("assign take_prefetch = write_enable && !recycle_filled && !fresh_left;",
                                "assign take_prefetch = write_enable && !fresh_left;")]),
    "pop_unguarded": ("a pop in every free cycle, prefetched word or not",
                      [("!push && !prefetch_valid && !fresh_left\n               && !recycle_full && !pop_read_1 && !free_empty;",
                        "!push && !fresh_left\n               && !recycle_full && !free_empty;")]),
    "pop_with_return": ("a pop beside a waiting return",
                        [("assign pop = !walk_read && !write_enable && !push && !prefetch_valid && !fresh_left\n               && !recycle_full",
                          "assign pop = !walk_read && !write_enable && !prefetch_valid && !fresh_left\n               ")]),
    "return_word_read": ("return_word loaded in every cycle with the word read now, not the word walked",
                         [("assign return_load = freed_to_return", "assign return_load = 1'b1"),
                          ("return_word <= walk_word;", "return_word <= walk_address;")]),
    "walk_last_every_cycle": ("walk_last loaded in every cycle, not only with a walk read",
                              [("      walk_last <= 1'b0;\n", ""),
                               ("      walk_last <= walk_address == tail_current;\n    end\n  end\n",
                                "    end\n  end\n\n"
                                "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) begin\n"
                                "      walk_last <= 1'b0;\n    end else begin\n"
                                "      walk_last <= walk_address == tail_current;\n    end\n  end\n")]),
    "free_head_every_cycle": ("free_head loaded from the read capture in every cycle without a push",
                              [("assign free_head_load = push || (pop_read_2 && !free_empty)",
                                "assign free_head_load = 1'b1")]),
    "free_head_stale": ("free_head never loaded from a pop's read, so that the head is popped again",
                        [("assign free_head_load = push || (pop_read_2 && !free_empty)",
                          "assign free_head_load = push")]),
    "pop_read_1_stuck": ("pop_read_1 set at every edge, so that no pop is made",
                         [("      pop_read_1 <= pop;\n", "      pop_read_1 <= 1'b1;\n")]),
    "never_read": ("A_REN held low, so that the macro output keeps its first word", []),
    # caught by the testbench
    "chain_read": ("a mutant that loses a walked word",
                   [("assign chain_read = walk_read_2 && !hold_valid && !walk_last;",
                     "assign chain_read = walk_read_2 && !walk_last;")]),
}

# a macro model that stands in front of the proof's read data
MACRO_MODELS = {"read_during_write": THROUGH, "never_read": FROZEN}

SRAM_PORTS = """  assign sram_read_data = proof_read_data;
  assign proof_enable = sram_enable;
  assign proof_write = sram_write;
  assign proof_address = sram_address;
  assign proof_write_data = sram_write_data;
"""

PORTS = """,

  input  logic [31:0] proof_read_data,
  output logic        proof_enable,
  output logic        proof_write,
  output logic [8:0]  proof_address,
  output logic [31:0] proof_write_data,
  output logic [STATE_BITS-1:0] proof_state,
  output logic [4:0]  proof_control"""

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
    if isinstance(old, re.Pattern):
        found = len(old.findall(text))
        if found != 1:
            sys.exit(f"pool_bank_copies: expected one match of '{old.pattern[:60]}' in the RTL, found {found}")
        return old.sub(lambda match: new, text)
    if text.count(old) != 1:
        sys.exit(f"pool_bank_copies: expected one '{old.strip()[:60]}' in the RTL, found {text.count(old)}")
    return text.replace(old, new)


def add_ports(text):
    # the proof's ports follow the last port of the module header
    start = text.index("module pool_bank (")
    end = text.index("\n);", start)
    return text[:end] + PORTS + text[end:]


def drop_assertions(text):
    # the formal front end takes no concurrent assertions; they are checks, not logic
    text, count = re.subn(r"(\w+:\s*)?assert property \(.*?\);\n", "", text, flags=re.S)
    return text


def make_copy(rtl, name, mutant, fresh_used):
    text = drop_assertions(rtl)
    if fresh_used:
        text = edit(text, "fresh_count <= '0;", f"fresh_count <= 10'd{fresh_used};")
    if mutant:
        for old, new in MUTANTS[mutant][1]:
            text = edit(text, old, new)
    if mutant == "pop_read_1_reset":
        # A reset pulse between two clock edges leaves the register as it
        # was; the proof's reset lasts a cycle, so the register takes any
        # value at an edge in reset.
        text = edit(text, "  // walk reads, decided from registers only",
                    "  (* anyseq *) logic pop_read_1_kept;\n\n"
                    "  always_ff @(posedge clk) begin\n    pop_read_1 <= rst_n ? pop : pop_read_1_kept;\n  end\n\n"
                    "  // walk reads, decided from registers only")
    text = add_ports(text)
    text = edit(text, "module pool_bank (", f"module {name} #(parameter int STATE_BITS = {STATE_BITS}) (")
    if mutant in MACRO_MODELS:
        text = edit(text, SRAM, MACRO_MODELS[mutant] + SRAM_PORTS.replace("= proof_read_data;", "= proof_read_data_now;"))
    else:
        text = edit(text, SRAM, SRAM_PORTS)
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
