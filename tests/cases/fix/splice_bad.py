#!/usr/bin/env python3
import re
import sys

patched_path, routed_path, changed_path, kept_path, held_path, out = sys.argv[1:7]
changed = {line.strip() for line in open(changed_path) if line.strip()}
branches = {line.split()[1] for line in open(held_path) if line.strip()}
kept = open(kept_path).read()
patched = open(patched_path).read()
routed = open(routed_path).read()


def net_entries(text):
    start = re.search(r"^NETS \d+ ;\n", text, re.M).end()
    return re.compile(r"^    - (\S+) .*?;\n", re.M | re.S).finditer(text, start)


def replace(text, match, entry):
    return text[:match.start()] + entry + text[match.end():]


def write(case, patched_text, routed_text, kept_text, held_text=None):
    open(f"{out}/{case}.patched.def", "w").write(patched_text)
    open(f"{out}/{case}.routed.def", "w").write(routed_text)
    open(f"{out}/{case}.kept.txt", "w").write(kept_text)
    open(f"{out}/{case}.held.txt", "w").write(open(held_path).read() if held_text is None else held_text)


# a changed net without a held branch, with one wire lifted to Metal5
wired = next((match for match in net_entries(routed)
              if match.group(1).replace("\\", "") in changed and match.group(1) not in branches
              and " NEW Metal4 " in match.group(0)), None)
if wired is None:
    sys.exit("no changed net with a Metal4 wire")
write("upper", patched, replace(routed, wired, wired.group(0).replace(" NEW Metal4 ", " NEW Metal5 ", 1)), kept)

# a held net of the patched DEF, wiring and all, in place of its routed entry
held = next((match for match in net_entries(patched)
             if match.group(1).replace("\\", "") not in changed and "+ ROUTED" in match.group(0)), None)
if held is None:
    sys.exit("no held net with wiring")
entry = next((match for match in net_entries(routed) if match.group(1) == held.group(1)), None)
if entry is None:
    sys.exit(f"held net {held.group(1)} is not among the routed nets")
write("held", patched, replace(routed, entry, held.group(0)), kept)

# a net that keeps a wire on Metal5, which the route lost
name = wired.group(1)
extra = wired.group(0).replace(" NEW Metal4 ", " NEW Metal5 ( 0 0 ) ( 480 * )\n      NEW Metal4 ", 1)
entry = next(match for match in net_entries(patched) if match.group(1) == name)
write("kept", replace(patched, entry, extra), routed, kept + name.replace("\\", "") + "\n")

# a net with a held branch whose new driver was not routed to it
target = next((match for match in net_entries(routed) if match.group(1) in branches), None)
if target is None:
    sys.exit("no net with a held branch")
head = target.group(0).split("+ ROUTED")[0].rstrip()
write("branch", patched, replace(routed, target, head + " ;\n"), kept)
