#!/usr/bin/env python3

import re
import sys
from pathlib import Path

CHAIN = 7
POSITIONS = (40, 50)

source, chains, target = sys.argv[1:4]

# flop names of the broken chain, unescaped as the netlist writes them
flops = []
inside = False
for line in Path(chains).read_text().splitlines():
    if line.startswith("chain "):
        inside = line.split()[1] == str(CHAIN)
    elif inside:
        flops.append(line.strip().replace("\\", ""))
names = [flops[position] for position in POSITIONS]

text = Path(source).read_text()
pins = []
for name in names:
    cell = re.search(rf"^\s*sg13g2_sdf\w+ \\{re.escape(name)}\s+\(.*?\);", text, re.M | re.S)
    if cell is None:
        sys.exit(f"{source}: no scan flop {name}")
    pin = re.search(r"\.SCD\((.*?)\)(?=,|\))", cell.group(0), re.S)
    pins.append((cell.start() + pin.start(1), cell.start() + pin.end(1), pin.group(1)))

# the scan inputs of the two flops swapped, so the flops between them leave
# the chain as a closed loop
(first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(pins)
text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]

Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text(text)
print(f"{target}: scan inputs of {names[0]} and {names[1]} swapped "
      f"(chain {CHAIN}, positions {POSITIONS[0]} and {POSITIONS[1]})")
