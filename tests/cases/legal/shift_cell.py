#!/usr/bin/env python3
# Copies a DEF with the first placed standard cell moved up by half a row.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
moved = None
lines = []
with open(source) as handle:
    in_components = False
    for line in handle:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        if in_components and moved is None:
            match = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", line)
            if match and "sg13g2_" in line:
                y = int(match.group(2)) + 1890
                line = line[:match.start()] + f"+ PLACED ( {match.group(1)} {y} )" + line[match.end():]
                moved = line.split()[1]
        lines.append(line)
if moved is None:
    sys.exit("shift_cell: no placed standard cell found")
with open(target, "w") as handle:
    handle.writelines(lines)
print(f"moved {moved} up by 1.89 um")
