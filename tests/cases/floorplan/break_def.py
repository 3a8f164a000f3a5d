#!/usr/bin/env python3

import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()
scale = int(re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M).group(1))
die_top = int(re.search(r"^DIEAREA\s+\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+(-?\d+)\s*\)", text, re.M).group(1))

# the first SRAM turned by 90 degrees in place
sram = re.search(r"^(\s+- (\S+) RM_IHPSG13_\S+ \+ FIXED \( (-?\d+) (-?\d+) \) )N\b", text, re.M)
text = text[:sram.start()] + sram.group(1) + "W" + text[sram.end():]
sram_x, sram_y = int(sram.group(3)), int(sram.group(4))

# a standard cell 5 um below that SRAM, inside its keep-out
cell = re.search(r"^(\s+- \S+ sg13g2_(?:inv|buf|nand2)_\S+ \+ PLACED \( )-?\d+ -?\d+( \) \S+)", text, re.M)
moved = f"{sram_x + 20 * scale} {sram_y - 5 * scale}"
text = text[:cell.start()] + cell.group(1) + moved + cell.group(2) + text[cell.end():]

# the first core port moved to the middle of the west edge
pin = re.search(r"^\s+- core_tick\[0\] \+ NET .*?\+ (?:FIXED|PLACED) \( (-?\d+ -?\d+) \)", text, re.M | re.S)
text = text[:pin.start(1)] + f"0 {die_top // 2}" + text[pin.end(1):]

# scan chain 0 cut at its scan input
net = re.search(r"^\s+- scan_in\[0\] \( PIN scan_in\[0\] \)([^;]*?)(\+ USE|;)", text, re.M)
text = text[:net.start(1)] + " " + text[net.end(1):]

Path(target).write_text(text)
print(f"{target}: {sram.group(2)} turned R90, {cell.group(0).split()[1]} moved to {moved}, "
      f"core_tick[0] moved to the west edge, scan_in[0] cut")
