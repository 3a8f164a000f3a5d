#!/usr/bin/env python3
"""Write a broken copy of a level's measurement report."""

import sys


def main():
    source, target = sys.argv[1:3]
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
    missing = {"utilization", "hold", "chain", "stray line"} - edits
    if missing:
        sys.exit(f"{source}: nothing to break for {', '.join(sorted(missing))}")
    with open(target, "w") as report:
        report.write("\n".join(out))


if __name__ == "__main__":
    main()
