#!/usr/bin/env python3
"""Bad copies of the DMA pass-through for its unit bench, each made by exact edits of the RTL."""
import argparse
import pathlib
import sys

def compare_without(direction, width, bit):
    ranges = [f"[{width - 1}:{bit + 1}]"] if bit < width - 1 else []
    ranges += [f"[{bit - 1}:0]"] if bit > 0 else []

    def kept(name):
        fields = [name + bits for bits in ranges]
        return fields[0] if len(fields) == 1 else "{" + ", ".join(fields) + "}"

    return [(f"  assign {direction}_entry_load = {direction}_in != {direction}_entry_stage;\n",
             f"  assign {direction}_entry_load = {kept(direction + '_in')} != {kept(direction + '_entry_stage')};\n")]


def entry_late(direction):
    return [(f"  assign {direction}_entry_load = {direction}_in != {direction}_entry_stage;\n",
             f"  always_ff @(posedge dma_clk or negedge dma_rst_n) begin\n"
             f"    if (!dma_rst_n) {direction}_entry_load <= 1'b0;\n"
             f"    else {direction}_entry_load <= {direction}_in != {direction}_entry_stage;\n"
             f"  end\n")]


# name: (what it is, [(text of the RTL, text of the copy), ...]); each text of
# the RTL must occur exactly once
EDITS = {
    "eastbound_entry_late": ("the eastbound entry gate's enable from a register, one edge late",
                             entry_late("eastbound")),
    "westbound_entry_late": ("the westbound entry gate's enable from a register, one edge late",
                             entry_late("westbound")),
    "eastbound_exit_late": ("the eastbound exit gate's enable registered once more, one edge late",
                            [("  logic eastbound_exit_load;\n",
                              "  logic eastbound_exit_load;\n  logic eastbound_exit_load_late;\n"),
                             ("      eastbound_exit_load <= eastbound_entry_load;\n",
                              "      eastbound_exit_load <= eastbound_entry_load;\n"
                              "      eastbound_exit_load_late <= eastbound_exit_load;\n"),
                             ("    .enable(eastbound_exit_load || !dma_rst_n),\n",
                              "    .enable(eastbound_exit_load_late || !dma_rst_n),\n")]),
}
for direction, width, bits in (("eastbound", 136, (0, 67, 135)), ("westbound", 40, (0, 19, 39))):
    for bit in bits:
        EDITS[f"{direction}_compare_{bit}"] = (f"bit {bit} left out of the {direction} quiet-bus compare",
                                              compare_without(direction, width, bit))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edit", choices=sorted(EDITS))
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()

    text = pathlib.Path(args.source).read_text()
    if args.edit:
        what, changes = EDITS[args.edit]
        for old, new in changes:
            if text.count(old) != 1:
                sys.exit(f"dma_bad_copies: expected one '{old.strip()}' in {args.source}, found {text.count(old)}")
            text = text.replace(old, new)
        print(f"{args.edit}: {what}")
    copy = pathlib.Path(args.copy)
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)


if __name__ == "__main__":
    main()
