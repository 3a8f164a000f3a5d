#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")

# drive-1 twins of the larger logic cells; clock-tree cells and flops keep
# their size, the flops having a change of their own
SMALLER = {
    "sg13g2_buf_2": "sg13g2_buf_1", "sg13g2_buf_4": "sg13g2_buf_1", "sg13g2_buf_8": "sg13g2_buf_1",
    "sg13g2_buf_16": "sg13g2_buf_1", "sg13g2_inv_2": "sg13g2_inv_1", "sg13g2_inv_4": "sg13g2_inv_1",
    "sg13g2_inv_8": "sg13g2_inv_1", "sg13g2_inv_16": "sg13g2_inv_1", "sg13g2_nand2_2": "sg13g2_nand2_1",
    "sg13g2_nor2_2": "sg13g2_nor2_1", "sg13g2_nor4_2": "sg13g2_nor4_1", "sg13g2_and3_2": "sg13g2_and3_1",
    "sg13g2_a21o_2": "sg13g2_a21o_1", "sg13g2_a21oi_2": "sg13g2_a21oi_1", "sg13g2_or2_2": "sg13g2_or2_1",
    "sg13g2_mux2_2": "sg13g2_mux2_1",
}


def instances(text):
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict((pin, net.strip()) for pin, net in CONNECTION.findall(body))
        yield match, cell, name.strip(), pins


def verilog_net(name):
    # an escaped name ends at a space
    return name + " " if name.startswith("\\") else name


def flops(text, _):
    return text.replace(" sg13g2_sdfrbpq_2 ", " sg13g2_sdfrbpq_1 "), {}


def splits(text, _):
    # each split of the ECO, an AND2 driving the B1 input of an AOI21, back into one AOI22
    ands = {}
    users = {}
    for match, cell, name, pins in instances(text):
        if cell == "sg13g2_and2_1" and name.startswith("eco_and_"):
            ands[pins["X"]] = (match, name, pins)
        for pin, net in pins.items():
            users.setdefault(net, []).append((cell, name, pin))
    edits = []
    renamed = {}
    for match, cell, name, pins in instances(text):
        if cell != "sg13g2_a21oi_1" or pins.get("B1") not in ands:
            continue
        and_match, and_name, and_pins = ands[pins["B1"]]
        if len(users[pins["B1"]]) != 2:
            continue
        new = (f" sg13g2_a22oi_1 {name} (.A1({verilog_net(pins['A1'])}),\n    .A2({verilog_net(pins['A2'])}),\n"
               f"    .B1({verilog_net(and_pins['A'])}),\n    .B2({verilog_net(and_pins['B'])}),\n    .Y({verilog_net(pins['Y'])}));\n")
        edits.append((match.start(), match.end(), new))
        edits.append((and_match.start(), and_match.end(), ""))
        renamed[name.lstrip("\\")] = (and_name.lstrip("\\"),)
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    return text, renamed


def downsize(text, keep):
    def change(match):
        cell, name = match.group(1), match.group(2).strip()
        if cell in SMALLER and name.lstrip("\\") not in keep:
            return match.group(0).replace(f" {cell} ", f" {SMALLER[cell]} ", 1)
        return match.group(0)
    return INSTANCE.sub(change, text), {}


def extend_activity(activity, joined, quadrants, output):
    # the joined cells' new pins take the counts of the AND2 inputs that they replace
    lines = activity.read_text().splitlines(keepends=True)
    counts = {}
    for line in lines:
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 3:
            counts[fields[0]] = line.split("\t", 1)[1]
    added = []
    for line in joined.read_text().splitlines():
        level, name, and_name = line.split("\t")
        for prefix in ([f"{quadrant}/" for quadrant in quadrants] if level == "quadrant" else [""]):
            for new_pin, old_pin in (("B1", "A"), ("B2", "B")):
                added.append(f"{prefix}{name}/{new_pin}\t{counts[f'{prefix}{and_name}/{old_pin}']}")
    end = [line for line in lines if line.startswith("end\t")]
    body = [line for line in lines if not line.startswith("end\t")]
    output.write_text("".join(body + added) + (f"end\t{int(end[0].split()[1]) + len(added)}\n" if end else ""))


def keep_list(slack_path, min_slack, netlists, quadrants, output):
    # the clock network, the hold buffers and every cell with less setup
    # slack than min_slack in any copy keep their size
    sys.path.insert(0, str(Path(__file__).parent))
    from power import Netlist, clock_network
    keep = set()
    for path, module in zip(netlists, ("quadrant", "spike_router")):
        tree, gates, _, _ = clock_network(Netlist(path, module))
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
    parser.add_argument("--change", choices=("flops", "splits", "downsize"))
    parser.add_argument("--netlists", type=Path, nargs="+")
    parser.add_argument("--keep", type=Path, help="instances that keep their size, one a line")
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--activity", type=Path)
    parser.add_argument("--joined", type=Path)
    parser.add_argument("--quadrants", nargs="*", default=[])
    parser.add_argument("--keep-list", action="store_true")
    parser.add_argument("--slack", type=Path)
    parser.add_argument("--min-slack", type=float)
    args = parser.parse_args()

    if args.keep_list:
        keep_list(args.slack, args.min_slack, args.netlists, args.quadrants, args.output)
        return 0

    if args.activity:
        extend_activity(args.activity, args.joined, args.quadrants, args.output)
        return 0

    keep = set(tuple(line.split("\t")) for line in args.keep.read_text().splitlines()) if args.keep else set()
    args.output.mkdir(parents=True, exist_ok=True)
    renamed = {}
    for netlist in args.netlists:
        level_keep = {name for level, name in keep if level == netlist.stem}
        text, moved = globals()[args.change](netlist.read_text(), level_keep)
        (args.output / netlist.name).write_text(text)
        renamed[netlist.stem] = moved
        print(f"{args.change}: {netlist.name}, {len(moved)} cells joined" if moved else f"{args.change}: {netlist.name}")
    with open(args.output / "joined.txt", "w") as joined:
        for level, moved in renamed.items():
            for name, (and_name,) in moved.items():
                joined.write(f"{level}\t{name}\t{and_name}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
