#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);\n", re.M | re.S)

# drive-1 twins of the larger logic cells; clock-tree cells and flops keep
# their size
SMALLER = {
    "sg13g2_buf_2": "sg13g2_buf_1", "sg13g2_buf_4": "sg13g2_buf_1", "sg13g2_buf_8": "sg13g2_buf_1",
    "sg13g2_buf_16": "sg13g2_buf_1", "sg13g2_inv_2": "sg13g2_inv_1", "sg13g2_inv_4": "sg13g2_inv_1",
    "sg13g2_inv_8": "sg13g2_inv_1", "sg13g2_inv_16": "sg13g2_inv_1", "sg13g2_nand2_2": "sg13g2_nand2_1",
    "sg13g2_nor2_2": "sg13g2_nor2_1", "sg13g2_nor4_2": "sg13g2_nor4_1", "sg13g2_and3_2": "sg13g2_and3_1",
    "sg13g2_a21o_2": "sg13g2_a21o_1", "sg13g2_a21oi_2": "sg13g2_a21oi_1", "sg13g2_or2_2": "sg13g2_or2_1",
    "sg13g2_mux2_2": "sg13g2_mux2_1",
}


def downsize(text, keep):
    def change(match):
        cell, name = match.group(1), match.group(2).strip()
        if cell in SMALLER and name.lstrip("\\") not in keep:
            return match.group(0).replace(f" {cell} ", f" {SMALLER[cell]} ", 1)
        return match.group(0)
    return INSTANCE.sub(change, text)


def keep_list(slack_path, min_slack, netlists, quadrants, output):
    # the clock network, the hold buffers and every cell with less setup
    # slack than min_slack in any copy keep their size
    sys.path.insert(0, str(Path(__file__).parent))
    from power import Netlist, clock_network
    keep = set()
    for path, module in zip(netlists, ("quadrant", "spike_router")):
        tree, gates, *_ = clock_network(Netlist(path, module))
        keep |= {(module, name) for name in tree | gates}
    rows = slack_path.read_text().splitlines()
    if not rows or rows[-1] != "end":
        raise SystemExit(f"{slack_path} stops before its end")
    for row in rows[:-1]:
        name, cell, slack = row.split("\t")
        head, _, rest = name.partition("/")
        level, local = ("quadrant", rest) if rest and head in quadrants else ("spike_router", name)
        if local.startswith("hold") or float(slack) < min_slack:
            keep.add((level, local))
    output.write_text("".join(f"{level}\t{name}\n" for level, name in sorted(keep)))
    print(f"keep list: {len(keep)} cells keep their size")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", type=Path, nargs="+")
    parser.add_argument("--keep", type=Path, help="instances that keep their size, one a line")
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--quadrants", nargs="*", default=[])
    parser.add_argument("--keep-list", action="store_true")
    parser.add_argument("--slack", type=Path)
    parser.add_argument("--min-slack", type=float)
    args = parser.parse_args()

    if args.keep_list:
        keep_list(args.slack, args.min_slack, args.netlists, args.quadrants, args.output)
        return 0

    keep = set(tuple(line.split("\t")) for line in args.keep.read_text().splitlines())
    args.output.mkdir(parents=True, exist_ok=True)
    for netlist in args.netlists:
        level_keep = {name for level, name in keep if level == netlist.stem}
        (args.output / netlist.name).write_text(downsize(netlist.read_text(), level_keep))
        print(f"downsize: {netlist.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
