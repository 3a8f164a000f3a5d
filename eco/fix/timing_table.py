#!/usr/bin/env python3
import re
import sys

SUMMARY = re.compile(r"^(touched|all) (\w+) (slow|fast) (setup|hold) wns (\S+) tns (\S+) failing (\d+) endpoints (\d+)$")
NET = re.compile(r"^net (\S+) (\w+) (slow|fast) (setup|hold) slack (\S+) to (\S+)$")
TOUCHED = re.compile(r"^touched (\w+) nets (\d+)$")


def read(path):
    summaries, nets = {}, {}
    for line in open(path):
        line = line.strip()
        match = SUMMARY.match(line)
        if match:
            scope, mode, corner, check, wns, tns, failing, count = match.groups()
            summaries[scope, corner, check] = (float(wns), float(tns), int(failing), int(count))
            continue
        match = NET.match(line)
        if match:
            net, mode, corner, check, slack, endpoint = match.groups()
            nets[net, corner, check] = (float(slack), endpoint)
            continue
        if not TOUCHED.match(line):
            sys.exit(f"{path}: line not read: {line}")
    if len(summaries) != 8:
        sys.exit(f"{path}: {len(summaries)} of 8 summaries")
    return summaries, nets


args = sys.argv[1:]
if not args or len(args) % 3:
    sys.exit("usage: timing_table.py MODE BEFORE AFTER ...")
for mode, before_path, after_path in zip(args[0::3], args[1::3], args[2::3]):
    before, before_nets = read(before_path)
    after, after_nets = read(after_path)
    print(f"mode {mode}: WNS and TNS in ns, failing endpoints")
    print(f"  {'endpoints':<9} {'corner':<6} {'check':<6} {'before':>34}   {'after':>34}")
    for scope in ("touched", "all"):
        for corner in ("slow", "fast"):
            for check in ("setup", "hold"):
                cells = []
                for table in (before, after):
                    wns, tns, failing, count = table[scope, corner, check]
                    cells.append(f"{wns:+9.3f} {tns:9.3f} {failing:5d} of {count:6d}")
                print(f"  {scope:<9} {corner:<6} {check:<6} {cells[0]:>34}   {cells[1]:>34}")
    print(f"  worst path through each changed net and each gate with a moved input, slack in ns (before, after)")
    for net, corner, check in sorted(set(before_nets) | set(after_nets)):
        old = before_nets.get((net, corner, check))
        new = after_nets.get((net, corner, check))
        print(f"    {net:<40} {corner:<5} {check:<6} {'-' if old is None else f'{old[0]:+.3f}':>8} "
              f"{'-' if new is None else f'{new[0]:+.3f}':>8}  {new[1] if new else old[1]}")
    print()
