#!/usr/bin/env python3
"""Write a broken copy of a level's measurement report, and of its DEF without decap."""

import re
import sys


def main():
    source, target, layout_source, layout_target = sys.argv[1:5]
    with open(source) as report:
        lines = report.read().split("\n")
    section = None
    edits = set()
    out = []
    for line in lines:
        fields = line.split()
        if line.startswith("section "):
            section = line[len("section "):]
        elif section == "utilization floorplan" and fields and fields[0].isdigit():
            # cells raised until the floorplan reads 55%
            core = float(fields[6]) - float(fields[7])
            fields[1] = f"{0.55 * core - float(fields[5]):.1f}"
            fields[8] = "55.00"
            line = " ".join(fields)
            edits.add("utilization")
        elif section == "hold cells" and fields and fields[0] == "cells":
            cells = float(fields[2])
        elif section == "hold cells" and fields and fields[0] == "hold_buffers":
            fields[2] = f"{0.09 * cells:.1f}"
            line = " ".join(fields)
            edits.add("hold")
        elif section == "hold cells" and fields and fields[0] == "spares":
            # spares raised to 4% of the cells and spares together
            fields[2] = f"{0.04 / 0.96 * cells:.1f}"
            line = " ".join(fields)
            edits.add("spares")
        elif section == "scan chains" and fields and fields[0] == "3":
            fields[2:5] = ["257", "257", "257"]
            line = " ".join(fields)
            edits.add("chain")
        elif section == "scan flops" and line == "":
            out.append(line)
            line = "scan flops checked by hand"
            edits.add("stray line")
            section = None
        out.append(line)
    missing = {"utilization", "hold", "spares", "chain", "stray line"} - edits
    if missing:
        sys.exit(f"{source}: nothing to break for {', '.join(sorted(missing))}")
    with open(target, "w") as report:
        report.write("\n".join(out))
    remove_decap(layout_source, layout_target)


def remove_decap(source, target):
    with open(source) as layout:
        lines = layout.readlines()
    kept = [line for line in lines if not re.match(r"\s*- \S+ sg13g2_decap_\d+ ", line)]
    removed = len(lines) - len(kept)
    if removed == 0:
        sys.exit(f"{source}: no decap to remove")
    for index, line in enumerate(kept):
        match = re.match(r"COMPONENTS (\d+) ;", line)
        if match:
            kept[index] = f"COMPONENTS {int(match.group(1)) - removed} ;\n"
            break
    with open(target, "w") as layout:
        layout.writelines(kept)


if __name__ == "__main__":
    main()
