#!/usr/bin/env python3
"""Copies of the top's entry distributor and of the slot store for the tick parity proofs: the design's distributor and a mutant whose tick_parity steps otherwise."""
import argparse
import pathlib
import re
import sys

MODULES = ["router_pkg", "clock_gate", "pool_bank", "sram_512x32", "slot_store", "entry_distributor"]

TOGGLE = "      if (marker_hit) begin\n        tick_parity <= !tick_parity;\n"

# name: (number at the sign-off, text of entry_distributor.sv, text of the mutant)
MUTANTS = {
    "marker_hit_parity": ("spike_router_fix 97 of --seed 19", TOGGLE,
                          "      if (1'b1) begin\n        tick_parity <= !tick_parity;\n"),
    "parity_hold": ("spike_router_fix 8 of --seed 24", TOGGLE,
                    "      if (marker_hit) begin\n        tick_parity <= tick_parity;\n"),
    # bad case: the first mutant, with tick_parity also in the parity bit of an entry word
    "parity_in_entries": ("tick_parity in the entry words' parity bit",
                          TOGGLE + "      end\n",
                          "      if (1'b1) begin\n        tick_parity <= !tick_parity;\n      end\n"),
}

ENTRY_WORD = "link_word[q] <= {marker_due[q], 1'b1, parity, delay, entry0[17:0]};"


def edit(text, old, new, where):
    if text.count(old) != 1:
        sys.exit(f"tick_parity_copies: expected one '{old.strip()[:60]}' in {where}, found {text.count(old)}")
    return text.replace(old, new)


def drop_assertions(text):
    # the formal front end takes no concurrent assertions; they are checks, not logic
    return re.sub(r"(\w+:\s*)?assert property \(.*?\);\n", "", text, flags=re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--mutant", choices=sorted(MUTANTS), required=True)
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for module in MODULES:
        (out / f"{module}.sv").write_text(drop_assertions((rtl / f"{module}.sv").read_text()))

    what, old, new = MUTANTS[args.mutant]
    text = (rtl / "entry_distributor.sv").read_text()
    text = edit(text, "module entry_distributor", "module entry_distributor_mutant", "entry_distributor.sv")
    text = edit(text, old, new, "entry_distributor.sv")
    if args.mutant == "parity_in_entries":
        text = edit(text, ENTRY_WORD, ENTRY_WORD.replace(" parity,", " tick_parity,"), "entry_distributor.sv")
    (out / "entry_distributor_mutant.sv").write_text(text)
    print(f"{args.mutant}: {what}")


if __name__ == "__main__":
    main()
