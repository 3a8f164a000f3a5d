#!/usr/bin/env python3
"""Copies of the top's fan-out lookup for the table proofs: the design, and a mutant whose table macro reads while it writes or whose decoder corrects without a parity error."""
import argparse
import pathlib
import sys

MODULES = ["router_pkg", "fanout_lookup", "entry_distributor", "secded_decode_64", "sram_512x64"]

CORRECT = "assign data[k] = codeword[k] ^ (parity_error && syndrome == 6'(data_position(k)));"

# name: (number at the sign-off, instance, its module, text of the module, text of the mutant)
MUTANTS = {
    "table_0_read": ("spike_router_fix 19 of --seed 9, 21 of --seed 10 and 19 of --seed 16", "u_table_0",
                     "sram_512x64", ".A_REN(~write),", ".A_REN(1'b1),"),
    "table_1_read": ("spike_router_fix 18 of --seed 11 and 21 of --seed 12", "u_table_1",
                     "sram_512x64", ".A_REN(~write),", ".A_REN(1'b1),"),
    "decode_parity": ("spike_router_fix 17 of --seed 23", "u_decode",
                      "secded_decode_64", CORRECT,
                      "assign data[k] = codeword[k] ^ (1'b1 && syndrome == 6'(data_position(k)));"),
    # bad cases: the same pin held low, so that a lookup finds the last word read,
    # and the same gate held low, so that a single-bit error is kept
    "table_0_no_read": ("table 0 never read", "u_table_0",
                        "sram_512x64", ".A_REN(~write),", ".A_REN(1'b0),"),
    "table_1_no_read": ("table 1 never read", "u_table_1",
                        "sram_512x64", ".A_REN(~write),", ".A_REN(1'b0),"),
    "decode_no_correction": ("no data bit corrected", "u_decode",
                             "secded_decode_64", CORRECT,
                             "assign data[k] = codeword[k] ^ (1'b0 && syndrome == 6'(data_position(k)));"),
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

    what, instance, module, old, new = MUTANTS[args.mutant]
    lookup = (rtl / "fanout_lookup.sv").read_text()
    lookup = edit(lookup, "module fanout_lookup", "module fanout_lookup_mutant", "fanout_lookup.sv")
    for name in ["sram_512x64", "secded_decode_64"]:
        text = edit((rtl / f"{name}.sv").read_text(), f"module {name} (", f"module {name}_mutant (", f"{name}.sv")
        if name == module:
            text = edit(text, old, new, f"{name}.sv")
            lookup = edit(lookup, f"{name} {instance} (", f"{name}_mutant {instance} (", "fanout_lookup.sv")
        (out / f"{name}_mutant.sv").write_text(text)
    (out / "fanout_lookup_mutant.sv").write_text(lookup)
    print(f"{args.mutant}: {what}")


if __name__ == "__main__":
    main()
