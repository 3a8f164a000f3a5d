#!/usr/bin/env python3

import re
import sys
from pathlib import Path

CHAIN = 7
POSITIONS = (40, 50)
SCAN_DATA_PIN = "SCD"

source, chains, target = sys.argv[1:4]

flops = []
inside = False
for line in Path(chains).read_text().splitlines():
    if line.startswith("chain "):
        inside = line.split()[1] == str(CHAIN)
    elif inside:
        flops.append(line.strip().replace("\\", ""))
first, second = POSITIONS
if not 0 <= first < first + 1 < second < len(flops) - 1:
    sys.exit(f"positions {POSITIONS} do not fit chain {CHAIN} of {len(flops)} flops")

text = Path(source).read_text()


def scan_input(name):
    cell = re.search(rf"^\s*\w+\s+\\?{re.escape(name)}\s+\(.*?\);", text, re.M | re.S)
    if cell is None:
        sys.exit(f"{source}: no instance {name}")
    pin = re.search(rf"\.{SCAN_DATA_PIN}\((.*?)\)(?=\s*[,)])", cell.group(0), re.S)
    if pin is None:
        sys.exit(f"{source}: {name} has no {SCAN_DATA_PIN} pin")
    return cell.start() + pin.start(1), cell.start() + pin.end(1), pin.group(1)


# the two flops trade scan inputs, and so do the flops after them, so that
# each takes the other's place and the chain keeps its length
pairs = [(first, second), (first + 1, second + 1)]
edits = []
for one, other in pairs:
    (one_start, one_end, one_net), (other_start, other_end, other_net) = (
        scan_input(flops[one]), scan_input(flops[other]))
    edits += [(one_start, one_end, other_net), (other_start, other_end, one_net)]
for start, end, net in sorted(edits, reverse=True):
    text = text[:start] + net + text[end:]

Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text(text)
print(f"{target}: {flops[first]} and {flops[second]} trade places "
      f"(chain {CHAIN}, positions {first} and {second})")
