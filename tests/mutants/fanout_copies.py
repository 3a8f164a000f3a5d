#!/usr/bin/env python3
"""Copies of the top's fan-out lookup for the table proofs: the design, and a mutant whose table macro reads while it writes."""
import argparse
import pathlib
import sys

MODULES = ["router_pkg", "fanout_lookup", "entry_distributor", "secded_decode_64", "sram_512x64"]

# name: (number at the sign-off, table instance, text of sram_512x64.sv, text of the mutant)
MUTANTS = {
    "table_0_read": ("spike_router_fix 19 of --seed 9, 21 of --seed 10 and 19 of --seed 16", "u_table_0",
                     ".A_REN(~write),", ".A_REN(1'b1),"),
    "table_1_read": ("spike_router_fix 18 of --seed 11 and 21 of --seed 12", "u_table_1",
                     ".A_REN(~write),", ".A_REN(1'b1),"),
    # bad cases: the same pin held low, so that a lookup finds the last word read
    "table_0_no_read": ("table 0 never read", "u_table_0",
                        ".A_REN(~write),", ".A_REN(1'b0),"),
    "table_1_no_read": ("table 1 never read", "u_table_1",
                        ".A_REN(~write),", ".A_REN(1'b0),"),
}


def edit(text, old, new, where):
    if text.count(old) != 1:
        sys.exit(f"fanout_copies: expected one '{old}' in {where}, found {text.count(old)}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--mutant", choices=sorted(MUTANTS), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for module in MODULES:
        (out / f"{module}.sv").write_text((rtl / f"{module}.sv").read_text())

    what, instance, old, new = MUTANTS[args.mutant]
    sram = (rtl / "sram_512x64.sv").read_text()
    sram = edit(sram, "module sram_512x64 (", "module sram_512x64_mutant (", "sram_512x64.sv")
    (out / "sram_512x64_mutant.sv").write_text(edit(sram, old, new, "sram_512x64.sv"))
    lookup = (rtl / "fanout_lookup.sv").read_text()
    lookup = edit(lookup, "module fanout_lookup", "module fanout_lookup_mutant", "fanout_lookup.sv")
    lookup = edit(lookup, f"sram_512x64 {instance} (", f"sram_512x64_mutant {instance} (", "fanout_lookup.sv")
    (out / "fanout_lookup_mutant.sv").write_text(lookup)
    print(f"{args.mutant}: {what}")


if __name__ == "__main__":
    main()
