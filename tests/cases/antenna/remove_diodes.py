#!/usr/bin/env python3
"""Copy a GDS without the diodes placed at the quadrants' edges (block_diode_*)."""

import re
import sys

import klayout.db as db

NAME = re.compile(r"block_diode_\d+")
DIODE = "sg13g2_antennanp"
INSTANCE_NAME = 1

source, top_name, target, listing = sys.argv[1:5]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"remove_diodes: no cell {top_name} in {source}")

# instance names as the GDS writer stores them, in property 1
removed = []
for instance in list(top.each_inst()):
    name = layout.properties(instance.prop_id) if instance.prop_id else []
    name = dict(name).get(INSTANCE_NAME, "")
    if not NAME.fullmatch(str(name)):
        continue
    if instance.cell.name != DIODE:
        sys.exit(f"remove_diodes: {name} is a {instance.cell.name}, not a {DIODE}")
    position = instance.dcplx_trans.disp
    removed.append((name, position.x, position.y))
    instance.delete()

if not removed:
    sys.exit(f"remove_diodes: no block_diode_* instance in {top_name}")
layout.write(target)
with open(listing, "w") as handle:
    for name, x, y in sorted(removed, key=lambda row: int(row[0].rsplit("_", 1)[1])):
        handle.write(f"{name} {x:.3f} {y:.3f}\n")
print(f"removed {len(removed)} block_diode_* instances of {DIODE} from {top_name}, wrote {target}")
