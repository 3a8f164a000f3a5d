#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--banned", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--start-def", required=True)
parser.add_argument("--macros", nargs="+", required=True)
args = parser.parse_args()

banned = [line.split()[0] for line in open(args.banned) if line.strip() and not line.startswith("#")]
if not banned:
    sys.exit(f"{args.banned}: no banned cell listed")
failures = 0


def report(ok, item, figure):
    global failures
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'}  {item}: {figure}")


# instances in the netlist: a cell name at the start of a statement, then an
# instance name and its connections
netlist = open(args.netlist).read()
cells = re.findall(r"^\s*(sg13g2_\w+)\s+\\?\S+\s*\(", netlist, re.M)
report(len(cells) > 0, "netlist", f"{len(cells)} cell instances read")
found = {cell: cells.count(cell) for cell in banned if cells.count(cell)}
report(not found, "banned_netlist", ", ".join(f"{cell} {count}" for cell, count in found.items()) or "none of the banned cells")


def components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        sys.exit(f"{path}: no COMPONENTS section")
    entries = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(2), re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        entries[match.group(1)] = (match.group(2), place.groups() if place else None)
    if len(entries) != int(section.group(1)):
        sys.exit(f"{path}: {len(entries)} components read of {section.group(1)}")
    return entries


layout = components(args.def_file)
report(len(layout) > 0, "database", f"{len(layout)} components read")
found = {}
for master, _ in layout.values():
    if master in banned:
        found[master] = found.get(master, 0) + 1
report(not found, "banned_database", ", ".join(f"{cell} {count}" for cell, count in found.items()) or "none of the banned cells")

# the macros stay where the start had them, by name, master, place and orientation
start = components(args.start_def)
macros = {name: entry for name, entry in start.items() if entry[0] in args.macros}
moved = [name for name, entry in macros.items() if layout.get(name) != entry]
added = [name for name, entry in layout.items() if entry[0] in args.macros and name not in macros]
report(macros and not moved and not added, "macros",
       f"{len(macros)} macros, {len(moved)} moved or changed, {len(added)} added" + (f" ({', '.join((moved + added)[:4])})" if moved or added else ""))

print(f"{'all' if not failures else failures} items {'pass' if not failures else 'fail'}")
sys.exit(1 if failures else 0)
