#!/usr/bin/env python3
"""Copies of RTL modules for the unit proofs, each with an optional edit that a bad case or a mutant makes."""
import argparse
import pathlib
import re
import sys

# name: (what it is, file, text of the RTL, text of the copy)
EDITS = {
    "tick_count_bit_24": ("spike_router_fix seed 9, tick_count[24] stuck at 0 at the adder's input",
                          "tick_barrier.sv",
                          "tick_count <= tick_count + 32'd1;",
                          "tick_count <= (tick_count & ~(32'd1 << 24)) + 32'd1;"),
    "tick_count_carry": ("the carry from bit 23 into bit 24 of the tick counter cut",
                         "tick_barrier.sv",
                         "tick_count <= tick_count + 32'd1;",
                         "tick_count <= {tick_count[31:24], tick_count[23:0] + 24'd1};"),
    # the gate's enable, whatever follows it
    "fanout_index_every_cycle": ("fanout_write and fanout_index loaded at every edge of the port's branch, request or not",
                                 "register_port.sv",
                                 "assign fanout_load = fanout_access",
                                 "assign fanout_load = 1'b1"),
    "ingress_marker_free": ("a marker sent alone takes no uplink credit",
                            "spike_ingress.sv",
                            "credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_pin);",
                            "credits <= credits - CREDIT_BITS'(spike_send) + CREDIT_BITS'(credit_pin);"),
    "distributor_marker_free": ("a marker sent alone takes no downlink credit",
                                "entry_distributor.sv",
                                "credits[q] <= credits[q] - CREDIT_BITS'(link_send[q])",
                                "credits[q] <= credits[q] - CREDIT_BITS'(to_0[q] || to_1[q])"),
    "fanout_req_held": ("fanout_req held while the port waits for table_done",
                        "register_port.sv",
                        "      fanout_req <= fanout_access;\n",
                        "      fanout_req <= fanout_access || table_wait;\n"),
    "ingress_old_left_inverted": ("quadrant seed 15 mutant 25, old_left inverted in the merge's choice of the old parity",
                                  "spike_ingress.sv",
                                  "eligible[c] = (marker_owed & old_left) ? head_old[c] : head_valid[c];",
                                  "eligible[c] = (marker_owed & ~old_left) ? head_old[c] : head_valid[c];"),
    "ingress_old_first_stuck": ("quadrant seed 23 mutant 27, the merge's choice of the old parity stuck at 0",
                                "spike_ingress.sv",
                                "eligible[c] = (marker_owed & old_left) ? head_old[c] : head_valid[c];",
                                "eligible[c] = 1'b0 ? head_old[c] : head_valid[c];"),
    "ingress_pin_old_stuck": ("quadrant seeds 18 and 19, the pin register's parity compare stuck at 1 in every core",
                              "spike_ingress.sv",
                              "assign pin_old[c] = pin_valid & (pin_parity != tick_parity);",
                              "assign pin_old[c] = pin_valid & 1'b1;"),
    "ingress_pin_old_stuck_core_0": ("the pin register's parity compare stuck at 1 in core 0 alone",
                                     "spike_ingress.sv",
                                     "assign pin_old[c] = pin_valid & (pin_parity != tick_parity);",
                                     "assign pin_old[c] = pin_valid & (c == 0 ? 1'b1 : pin_parity != tick_parity);"),
    "row_flush_stuck": ("spike_router_fix seed 9 mutant 10, flush stuck at 1 in the logic of row_valid",
                        "row_sequencer.sv",
                        "row_valid <= issue_row || flush;",
                        "row_valid <= issue_row || 1'b1;"),
    "slot_index_reset": ("spike_router_fix seed 22 mutant 5, slot_index never reset",
                         "quadrant_barrier.sv",
                         "      tick_parity <= 1'b0;\n      slot_index <= '0;\n",
                         "      tick_parity <= 1'b0;\n"),
    # the register keeps its clock, gated or not
    "toggle_without_reset": ("quadrant seed 9 and spike_router_fix seed 11, toggle never reset",
                             "slot_store.sv",
                             re.compile(r"    always_ff @\(posedge (\w+) or negedge rst_n\) begin\n"
                                        r"      if \(!rst_n\) begin\n"
                                        r"        toggle\[s\] <= 1'b0;\n"
                                        r"      end else if \(entry_slot\[s\] && write_enable\[0\]\) begin\n"),
                             "    always_ff @(posedge \\1) begin\n"
                             "      if (entry_slot[s] && write_enable[0]) begin\n"),
    "prefer_b_low": ("quadrant seed 16 and spike_router_fix seed 18, the prefer_b register's output stuck at 0",
                     "slot_store.sv",
                     "  assign hold_release[0] = hold_ok[0] && (!hold_ok[1] || !prefer_b);\n"
                     "  assign hold_release[1] = hold_ok[1] && (!hold_ok[0] || prefer_b);\n",
                     "  assign hold_release[0] = hold_ok[0] && (!hold_ok[1] || !1'b0);\n"
                     "  assign hold_release[1] = hold_ok[1] && (!hold_ok[0] || 1'b0);\n"),
    "prefer_b_inverted": ("quadrant seed 24, prefer_b loaded inverted",
                          "slot_store.sv",
                          "prefer_b <= hold_release[0];",
                          "prefer_b <= !hold_release[0];"),
    "push_valid_low": ("spike_router_fix seeds 15 and 17, the push_valid register's output stuck at 0",
                       "slot_store.sv",
                       "&& !(push_valid && push_core == hold_core[b]);",
                       "&& !(1'b0 && push_core == hold_core[b]);"),
    "push_core_match_low": ("spike_router_fix seed 24, push_core == hold_core[b] stuck at 0 in both banks",
                            "slot_store.sv",
                            "&& !(push_valid && push_core == hold_core[b]);",
                            "&& !(push_valid && 1'b0);"),
    "push_core_match_low_a": ("push_core == hold_core[b] stuck at 0 in bank A only",
                              "slot_store.sv",
                              "&& !(push_valid && push_core == hold_core[b]);",
                              "&& !(push_valid && b == 1 && push_core == hold_core[b]);"),
    "push_core_match_low_b": ("push_core == hold_core[b] stuck at 0 in bank B only",
                              "slot_store.sv",
                              "&& !(push_valid && push_core == hold_core[b]);",
                              "&& !(push_valid && b == 0 && push_core == hold_core[b]);"),
    "room_one_over": ("the egress room flag high with one entry too many counted free",
                      "event_egress.sv",
                      "room <= count + 3'(push[c]) < 3'(DEPTH);",
                      "room <= count + 3'(push[c]) <= 3'(DEPTH);"),
    # bank A's start_allowed is tied high, so the edit in both banks acts on bank B alone
    "start_allowed_high": ("quadrant seed 16, start_allowed stuck at 1 in the head read of bank B",
                           "pool_bank.sv",
                           "!walk_read_2 && !resume && start_pending && start_allowed;",
                           "!walk_read_2 && !resume && start_pending && 1'b1;"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--edit", choices=sorted(EDITS))
    parser.add_argument("modules", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for module in args.modules:
        text = (pathlib.Path(args.rtl) / f"{module}.sv").read_text()
        # the formal front end takes no concurrent assertions; they are checks, not logic
        text = re.sub(r"(\w+:\s*)?assert property \(.*?\);\n", "", text, flags=re.S)
        if args.edit and EDITS[args.edit][1] == f"{module}.sv":
            _, _, old, new = EDITS[args.edit]
            if isinstance(old, re.Pattern):
                text, found = old.subn(new, text)
                if found != 1:
                    sys.exit(f"rtl_copies: expected one match of '{old.pattern}' in {module}.sv, found {found}")
            elif text.count(old) != 1:
                sys.exit(f"rtl_copies: expected one '{old}' in {module}.sv, found {text.count(old)}")
            else:
                text = text.replace(old, new)
            print(f"{args.edit}: {EDITS[args.edit][0]}")
        (out / f"{module}.sv").write_text(text)
    if args.edit and EDITS[args.edit][1] not in [f"{module}.sv" for module in args.modules]:
        sys.exit(f"rtl_copies: {args.edit} edits {EDITS[args.edit][1]}, which is not copied")


if __name__ == "__main__":
    main()
