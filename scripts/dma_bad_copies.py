#!/usr/bin/env python3
"""Bad copies of the DMA pass-through for its unit bench, each made by one exact edit of the RTL."""
import argparse
import pathlib
import sys

# name: (what it is, text of the RTL, text of the copy); each text must occur exactly once
EDITS = {
    "enable_late": ("the eastbound gate enable taken from a register, one edge late",
                    "assign eastbound_enable = ",
                    "always_ff @(posedge dma_clk) eastbound_enable <= "),
    "compare_bit_0": ("bit 0 left out of the eastbound quiet-bus compare",
                      "eastbound_in != eastbound_entry_stage",
                      "eastbound_in[135:1] != eastbound_entry_stage[135:1]"),
    "compare_bit_67": ("bit 67 left out of the eastbound quiet-bus compare",
                       "eastbound_in != eastbound_entry_stage",
                       "{eastbound_in[135:68], eastbound_in[66:0]} != {eastbound_entry_stage[135:68], eastbound_entry_stage[66:0]}"),
    "compare_bit_135": ("bit 135 left out of the eastbound quiet-bus compare",
                        "eastbound_in != eastbound_entry_stage",
                        "eastbound_in[134:0] != eastbound_entry_stage[134:0]"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edit", choices=sorted(EDITS))
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()

    text = pathlib.Path(args.source).read_text()
    if args.edit:
        what, old, new = EDITS[args.edit]
        if text.count(old) != 1:
            sys.exit(f"dma_bad_copies: expected one '{old}' in {args.source}, found {text.count(old)}")
        text = text.replace(old, new)
        print(f"{args.edit}: {what}")
    copy = pathlib.Path(args.copy)
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)


if __name__ == "__main__":
    main()
