#!/usr/bin/env python3
"""Copies of the top's source lookup for the decoder proof: the design, and a mutant whose decoder corrects without a parity error."""
import argparse
import pathlib
import sys

MODULES = ["source_lookup", "row_sequencer", "secded_decode_32", "sram_512x32"]

CORRECT = "assign data[k] = codeword[k] ^ (parity_error && syndrome == 5'(data_position(k)));"

# name: (number at the sign-off, text of secded_decode_32.sv, text of the mutant)
MUTANTS = {
    "decode_parity": ("spike_router_fix 13 of --seed 10", CORRECT,
                      "assign data[k] = codeword[k] ^ (1'b1 && syndrome == 5'(data_position(k)));"),
    # bad case: the same gate held low, so that a single-bit error is kept
    "decode_no_correction": ("no data bit corrected", CORRECT,
                             "assign data[k] = codeword[k] ^ (1'b0 && syndrome == 5'(data_position(k)));"),
}


def edit(text, old, new, where):
    if text.count(old) != 1:
        sys.exit(f"source_copies: expected one '{old}' in {where}, found {text.count(old)}")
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

    what, old, new = MUTANTS[args.mutant]
    decode = (rtl / "secded_decode_32.sv").read_text()
    decode = edit(decode, "module secded_decode_32 (", "module secded_decode_32_mutant (", "secded_decode_32.sv")
    (out / "secded_decode_32_mutant.sv").write_text(edit(decode, old, new, "secded_decode_32.sv"))
    lookup = (rtl / "source_lookup.sv").read_text()
    lookup = edit(lookup, "module source_lookup (", "module source_lookup_mutant (", "source_lookup.sv")
    lookup = edit(lookup, "secded_decode_32 u_decode (", "secded_decode_32_mutant u_decode (", "source_lookup.sv")
    (out / "source_lookup_mutant.sv").write_text(lookup)
    print(f"{args.mutant}: {what}")


if __name__ == "__main__":
    main()
