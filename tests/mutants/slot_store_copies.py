#!/usr/bin/env python3
"""Copies of the slot store for the clock-gate proofs: one gate's register is kept twice, once behind the gate with the mutant's inverted clock, which the logic reads, and once behind the design's gate, which the proof compares at every read."""
import argparse
import pathlib
import re
import sys

MODULES = ["router_pkg", "pool_bank", "sram_512x32"]

# name: (number at the sign-off, kind, bank or FIFO entry, slot)
GATES = {
    "tail_1_31": ("spike_router_fix 11 of --seed 12, u_quadrant_ne", "tail", 1, 31),
    "tail_0_8": ("spike_router_fix 11 of --seed 13, u_quadrant_nw", "tail", 0, 8),
    "fifo_6": ("quadrant 5 of --seed 14", "fifo", 6, None),
}

# a gate instance, whatever its clock and enable
def gate_pattern(name, gated_clk):
    return re.compile(r"( *)clock_gate " + name + r" \(\n\s*\.clk\((?P<clock>\w+)\),\n\s*\.enable\((?P<enable>[^\n]*)\),\n"
                      r"\s*\.scan_en\(scan_en\),\n\s*\.gated_clk\(" + re.escape(gated_clk) + r"\)\n\s*\);\n")


TAIL = gate_pattern("u_tail_gate", "tail_clk")

TAIL_REGISTER = """      always_ff @(posedge tail_clk) begin
        tail_q <= write_word[b];
      end

"""

TAIL_PROOF = """      if (b == {bank} && s == {slot}) begin : g_proof
        logic       design_clk;
        logic [8:0] design_q;

        clock_gate_inverted u_tail_gate (
          .clk({clock}),
          .enable({mutant_enable}),
          .scan_en(scan_en),
          .gated_clk(tail_clk)
        );

        clock_gate u_design_gate (
          .clk({clock}),
          .enable({enable}),
          .scan_en(scan_en),
          .gated_clk(design_clk)
        );

        always_ff @(posedge tail_clk) begin
          tail_q <= write_word[b];
        end

        always_ff @(posedge design_clk) begin
          design_q <= write_word[b];
        end

        // Lemmas: while the clock is low with the gate's enable high, the
        // mutant's register holds the word that the design's loads at the
        // next rising edge. Otherwise the two differ only while the slot is
        // empty, and then never while this bank walks the slot.
        logic differ;
        logic window;
        logic bank_busy;

        assign differ = tail_q != design_q;
        assign window = !clk && u_design_gate.u_cell.open_q;
        assign bank_busy = g_bank[b].u_bank.start_pending || g_bank[b].u_bank.active
                           || g_bank[b].u_bank.walk_read_1 || g_bank[b].u_bank.walk_read_2
                           || g_bank[b].u_bank.park_valid;

        // tail_current is read only by walk_last, at a walk read
        always_comb begin
          if (proof_reset_seen) begin
            assert (!(walk_busy[b] && slot_index == s) || !differ);
            assert (!window || (u_tail_gate.u_cell.open_q && tail_q == write_word[b]));
            assert (!differ || empty[b][s]);
            assert (!differ || window || !(slot_index == s && bank_busy));
          end
        end
      end else begin : g_plain
        clock_gate u_tail_gate (
          .clk({clock}),
          .enable({enable}),
          .scan_en(scan_en),
          .gated_clk(tail_clk)
        );

        always_ff @(posedge tail_clk) begin
          tail_q <= write_word[b];
        end
      end
"""

FIFO = gate_pattern("u_gate", "fifo_gated_clk[i]")

FIFO_REGISTER = """    always_ff @(posedge fifo_gated_clk[i]) begin
      item_q <= fifo_write_item;
    end
"""

FIFO_PROOF = """    if (i == {entry}) begin : g_proof
      logic                 design_clk;
      logic [ITEM_BITS-1:0] design_q;

      clock_gate_inverted u_gate (
        .clk({clock}),
        .enable({mutant_enable}),
        .scan_en(scan_en),
        .gated_clk(fifo_gated_clk[i])
      );

      clock_gate u_design_gate (
        .clk({clock}),
        .enable({enable}),
        .scan_en(scan_en),
        .gated_clk(design_clk)
      );

      always_ff @(posedge fifo_gated_clk[i]) begin
        item_q <= fifo_write_item;
      end

      always_ff @(posedge design_clk) begin
        design_q <= fifo_write_item;
      end

      // Lemmas: while the clock is low with the gate's enable high, the
      // mutant's register holds the item that the design's loads at the
      // next rising edge. Otherwise the two differ only while the entry is
      // not in the FIFO.
      logic                 differ;
      logic                 window;
      logic [FIFO_BITS-1:0] place;

      assign differ = item_q != design_q;
      assign window = !clk && u_design_gate.u_cell.open_q;
      assign place = FIFO_BITS'(i) - fifo_read_pointer;

      // fifo_read_item is read only with fifo_pop
      always_comb begin
        if (proof_reset_seen) begin
          assert (!(fifo_pop && fifo_read_pointer == i) || !differ);
          assert (!window || (u_gate.u_cell.open_q && item_q == fifo_write_item));
          assert (!differ || window || {{1'b0, place}} >= fifo_count);
          assert (fifo_write_pointer == fifo_read_pointer + FIFO_BITS'(fifo_count));
        end
      end
    end else begin : g_plain
      clock_gate u_gate (
        .clk({clock}),
        .enable({enable}),
        .scan_en(scan_en),
        .gated_clk(fifo_gated_clk[i])
      );

      always_ff @(posedge fifo_gated_clk[i]) begin
        item_q <= fifo_write_item;
      end
    end
"""

ITEM_BITS = "  localparam int ITEM_BITS = SLOT_BITS + 20;\n"

RESET_SEEN = """
  // the proof checks from the first reset on
  logic proof_reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proof_reset_seen <= 1'b1;
    end else begin
      proof_reset_seen <= proof_reset_seen;
    end
  end
"""


def edit(text, old, new, where):
    if isinstance(old, re.Pattern):
        found = len(old.findall(text))
        if found != 1:
            sys.exit(f"slot_store_copies: expected one match of '{old.pattern[:60]}' in {where}, found {found}")
        return old.sub(lambda match: new, text)
    if text.count(old) != 1:
        sys.exit(f"slot_store_copies: expected one '{old.strip()[:60]}' in {where}, found {text.count(old)}")
    return text.replace(old, new)


def drop_assertions(text):
    # the formal front end takes no concurrent assertions; they are checks, not logic
    return re.sub(r"(\w+:\s*)?assert property \(.*?\);\n", "", text, flags=re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gate", choices=sorted(GATES), required=True)
    # bad case: the mutant's gate held open, so that its register loads at every falling edge
    parser.add_argument("--open", action="store_true")
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for module in MODULES:
        (out / f"{module}.sv").write_text(drop_assertions((rtl / f"{module}.sv").read_text()))

    gate = (rtl / "clock_gate.sv").read_text()
    (out / "clock_gate.sv").write_text(gate)
    gate = edit(gate, "module clock_gate (", "module clock_gate_inverted (", "clock_gate.sv")
    (out / "clock_gate_inverted.sv").write_text(edit(gate, ".CLK(clk),", ".CLK(~clk),", "clock_gate.sv"))

    what, kind, place, slot = GATES[args.gate]
    text = drop_assertions((rtl / "slot_store.sv").read_text())
    if kind == "tail":
        gate = TAIL.search(text)
        text = edit(text, TAIL_REGISTER, "", "slot_store.sv")
        proof = TAIL_PROOF
    else:
        gate = FIFO.search(text)
        text = edit(text, FIFO_REGISTER, "", "slot_store.sv")
        proof = FIFO_PROOF
    if not gate:
        sys.exit(f"slot_store_copies: no {kind} gate in slot_store.sv")
    enable = gate.group("enable")
    proof = proof.format(bank=place, slot=slot, entry=place, clock=gate.group("clock"), enable=enable,
                         mutant_enable="1'b1" if args.open else enable)
    text = edit(text, TAIL if kind == "tail" else FIFO, proof, "slot_store.sv")
    text = edit(text, ITEM_BITS, ITEM_BITS + RESET_SEEN, "slot_store.sv")
    (out / "slot_store.sv").write_text(text)
    print(f"{args.gate}{' held open' if args.open else ''}: {what}")


if __name__ == "__main__":
    main()
