#!/usr/bin/env python3
import collections
import sys

CLASSES = ["port", "quadrant_link", "sram_pin", "crossing", "scan", "register"]

endpoints = []
owners = {}
total = None
in_buffers = False
for line in open(sys.argv[1]):
    fields = line.rstrip("\n").split("\t")
    if line.startswith("begin buffers"):
        in_buffers = True
    elif line.startswith("end buffers"):
        total = int(line.split()[-1])
        in_buffers = False
    elif in_buffers:
        owners[fields[0]] = fields[1]
    elif fields[0] != "endpoint":
        endpoints.append(fields)
if total is None or len(owners) != total:
    sys.exit(f"{sys.argv[1]}: the buffer list is cut short or does not add up")

# endpoints by class and cause, and each buffer under the class of the
# endpoints that it serves
print(f"{'class':<14} {'endpoints':>9} {'clock':>6} {'data':>6} {'margin':>6} {'buffers':>8} {'skew_ns':>8} {'need_ns':>8} {'slack_ns':>9}")
buffers = collections.Counter(owners.values())
for name in CLASSES:
    rows = [row for row in endpoints if row[1] == name]
    causes = collections.Counter(row[9] for row in rows)
    if rows:
        skew = sorted(float(row[3]) - float(row[2]) for row in rows)[len(rows) // 2]
        need = sorted(float(row[4]) - float(row[5]) for row in rows)[len(rows) // 2]
        slack = min(float(row[7]) for row in rows)
        figures = f"{skew:8.3f} {need:8.3f} {slack:9.3f}"
    else:
        figures = f"{'-':>8} {'-':>8} {'-':>9}"
    print(f"{name:<14} {len(rows):9d} {causes['clock']:6d} {causes['data']:6d} {causes['margin']:6d} {buffers.pop(name, 0):8d} {figures}")
for name, count in sorted(buffers.items()):
    print(f"{name:<14} {'':9} {'':6} {'':6} {'':6} {count:8d}")
print(f"hold buffers {total}")
