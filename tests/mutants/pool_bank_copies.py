#!/usr/bin/env python3
"""Copies of the quadrant's RTL for the mutant proofs, with a design and a mutant pool_bank."""
import argparse
import pathlib
import re
import sys

QUADRANT = ["router_pkg", "quadrant", "spike_ingress", "slot_store", "event_egress",
            "quadrant_barrier", "tick_barrier"]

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
    # caught by the testbench; the proof must fail on it
    "chain_read": ("a mutant that loses a walked word",
                   "assign chain_read = walk_read_2 && !hold_valid && !walk_last;",
                   "assign chain_read = walk_read_2 && !walk_last;"),
}

SRAM = """  sram_512x32 u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );
"""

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


def make_copy(rtl, name, mutant):
    text = drop_assertions(rtl)
    if mutant:
        text = edit(text, MUTANTS[mutant][1], MUTANTS[mutant][2])
    text = edit(text, "module pool_bank (", f"module {name} #(parameter int STATE_BITS = {STATE_BITS}) (")
    text = edit(text, HEADER, PORTS)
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
    (out / "pool_bank_design.sv").write_text(make_copy(rtl, "pool_bank_design", None))
    if args.mutant:
        (out / "pool_bank_mutant.sv").write_text(make_copy(rtl, "pool_bank_mutant", args.mutant))
        print(f"{args.mutant}: {MUTANTS[args.mutant][0]}")


if __name__ == "__main__":
    main()
