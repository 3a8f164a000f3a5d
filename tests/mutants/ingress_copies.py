#!/usr/bin/env python3
"""Copies of the top's ingress arbiter for the clock-gate proof: one FIFO entry's register is kept twice, once behind the gate with the mutant's inverted clock, which the logic reads, and once behind the design's gate, which the proof compares at every read."""
import argparse
import pathlib
import re
import sys

MODULES = ["router_pkg"]

# name: (number at the sign-off, link, entry)
GATES = {
    "link_1_0": ("spike_router_fix 8 of --seed 17", 1, 0),
}

# an entry's gate, whatever its clock and enable, and its register
ENTRY = re.compile(r"( *)clock_gate u_gate \(\n\s*\.clk\((?P<clock>\w+)\),\n\s*\.enable\((?P<enable>[^\n]*)\),\n"
                   r"\s*\.scan_en\(scan_en\),\n\s*\.gated_clk\(entry_clock\)\n\s*\);\n\n"
                   r"\s*logic \[UP_WIDTH-1:0\] value;\n\n"
                   r"\s*always_ff @\(posedge entry_clock\) begin\n\s*value <= link_data\[q\];\n\s*end\n")

ENTRY_PROOF = """      logic [UP_WIDTH-1:0] value;

      if (q == {link} && entry == {entry}) begin : g_proof
        logic                design_clock;
        logic [UP_WIDTH-1:0] design_value;

        clock_gate_inverted u_gate (
          .clk({clock}),
          .enable({mutant_enable}),
          .scan_en(scan_en),
          .gated_clk(entry_clock)
        );

        clock_gate u_design_gate (
          .clk({clock}),
          .enable({enable}),
          .scan_en(scan_en),
          .gated_clk(design_clock)
        );

        always_ff @(posedge entry_clock) begin
          value <= link_data[q];
        end

        always_ff @(posedge design_clock) begin
          design_value <= link_data[q];
        end

        // Lemmas: while the clock is low with the gate's enable high, the
        // mutant's register holds the word that the design's loads at the
        // next rising edge. Otherwise the two differ only while the entry is
        // not in the FIFO.
        logic                    differ;
        logic                    window;
        logic [POINTER_BITS-1:0] place;

        assign differ = value != design_value;
        assign window = !clk && u_design_gate.u_cell.open_q;
        assign place = POINTER_BITS'(entry) - read_pointer[q];

        // Storage is read only by head, with a pop of its link. A run that
        // looks for a trace at that read alone leaves out the lemmas.
        always_comb begin
          if (proof_reset_seen) begin
            assert (!(pop[q] && read_pointer[q] == POINTER_BITS'(entry)) || !differ);
`ifndef PORTS_ONLY
            assert (!window || (u_gate.u_cell.open_q && value == link_data[q]));
            assert (!differ || window || {{1'b0, place}} >= fill[q]);
            assert (write_pointer[q] == read_pointer[q] + POINTER_BITS'(fill[q]));
            assert (fill[q] <= FILL_BITS'(UP_CREDITS));
`endif
          end
        end
      end else begin : g_plain
        clock_gate u_gate (
          .clk({clock}),
          .enable({enable}),
          .scan_en(scan_en),
          .gated_clk(entry_clock)
        );

        always_ff @(posedge entry_clock) begin
          value <= link_data[q];
        end
      end
"""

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

POINTERS = "  localparam int FILL_BITS = $clog2(UP_CREDITS + 1);\n"


def edit(text, old, new, where):
    if isinstance(old, re.Pattern):
        found = len(old.findall(text))
        if found != 1:
            sys.exit(f"ingress_copies: expected one match of '{old.pattern[:60]}' in {where}, found {found}")
        return old.sub(lambda match: new, text)
    if text.count(old) != 1:
        sys.exit(f"ingress_copies: expected one '{old.strip()[:60]}' in {where}, found {text.count(old)}")
    return text.replace(old, new)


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
        (out / f"{module}.sv").write_text((rtl / f"{module}.sv").read_text())

    gate = (rtl / "clock_gate.sv").read_text()
    (out / "clock_gate.sv").write_text(gate)
    gate = edit(gate, "module clock_gate (", "module clock_gate_inverted (", "clock_gate.sv")
    (out / "clock_gate_inverted.sv").write_text(edit(gate, ".CLK(clk),", ".CLK(~clk),", "clock_gate.sv"))

    what, link, entry = GATES[args.gate]
    text = (rtl / "ingress_arbiter.sv").read_text()
    gate = ENTRY.search(text)
    if not gate:
        sys.exit("ingress_copies: no entry gate in ingress_arbiter.sv")
    enable = gate.group("enable")
    proof = ENTRY_PROOF.format(link=link, entry=entry, clock=gate.group("clock"), enable=enable,
                               mutant_enable="1'b1" if args.open else enable)
    text = edit(text, ENTRY, proof, "ingress_arbiter.sv")
    text = edit(text, POINTERS, POINTERS + RESET_SEEN, "ingress_arbiter.sv")
    (out / "ingress_arbiter.sv").write_text(text)
    print(f"{args.gate}{' held open' if args.open else ''}: {what}")


if __name__ == "__main__":
    main()
