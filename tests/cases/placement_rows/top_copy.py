#!/usr/bin/env python3
# Copies the top's DEF either without its regions and groups, or with
# full-width rows added over a range of row numbers counted from the lowest row.

import sys

source, target, mode = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as handle:
    lines = handle.readlines()

if mode == "no-regions":
    kept = []
    skipping = False
    for line in lines:
        word = line.split()[0] if line.strip() else ""
        if word in ("REGIONS", "GROUPS"):
            skipping = True
        if not skipping:
            kept.append(line)
        if skipping and line.startswith("END ") and line.split()[1] in ("REGIONS", "GROUPS"):
            skipping = False
    lines = kept
    print(f"{target}: regions and groups taken out")

elif mode == "rows":
    low, high = int(sys.argv[4]), int(sys.argv[5])
    rows = [(index, line.split()) for index, line in enumerate(lines) if line.startswith("ROW ")]
    ys = sorted({int(fields[4]) for _, fields in rows})
    height = min(b - a for a, b in zip(ys, ys[1:]))
    bottom = ys[0]
    widest = max(rows, key=lambda row: int(row[1][7]))[1]
    even = next(fields[5] for _, fields in rows if (int(fields[4]) - bottom) // height % 2 == 0)
    odd = next(fields[5] for _, fields in rows if (int(fields[4]) - bottom) // height % 2 == 1)
    present = {(y - bottom) // height for y in ys}
    added = []
    for number in range(low, high + 1):
        if number in present:
            continue
        orient = even if number % 2 == 0 else odd
        added.append(f"ROW ROW_ADDED_{number} {widest[2]} {widest[3]} {bottom + number * height} {orient} "
                     f"DO {widest[7]} BY 1 STEP {widest[11]} 0 ;\n")
    last = rows[-1][0]
    lines[last + 1:last + 1] = added
    print(f"{target}: {len(added)} rows added over rows {low} to {high}")

else:
    sys.exit(f"top_copy: unknown mode {mode}")

with open(target, "w") as handle:
    handle.writelines(lines)
