#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--kept", required=True, help="changed nets that keep some wires and gain branches")
parser.add_argument("--held", required=True, help="branches that the route held as special wiring of their nets")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--layers", nargs="+", required=True, help="routing layers the changed nets may use")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"splice: {message}", file=sys.stderr)
    sys.exit(1)


def nets_section(path):
    text = open(path).read()
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if match is None:
        fail(f"{path}: no NETS section")
    entries = {}
    order = []
    lines = match.group(2).splitlines(keepends=True)
    entry = None
    for line in lines:
        if entry is None:
            words = line.split()
            if words[:1] != ["-"] or len(words) < 2:
                fail(f"{path}: net entry not read: {line.strip()[:80]}")
            entry = [words[1].replace("\\", ""), []]
        entry[1].append(line)
        if line.rstrip().endswith(";"):
            entries[entry[0]] = "".join(entry[1])
            order.append(entry[0])
            entry = None
    if entry is not None or len(entries) != int(match.group(1)):
        fail(f"{path}: {len(entries)} nets read of {match.group(1)}")
    return text, match, entries, order


def connections(entry):
    head = entry.split("+", 1)[0]
    head = head.split(None, 2)[2] if len(head.split(None, 2)) > 2 else ""
    pairs = re.findall(r"\( (\S+) (\S+) \)", head)
    if re.sub(r"\( \S+ \S+ \)", "", head).strip(" ;\n"):
        fail(f"connections not read: {head.strip()[:80]}")
    return sorted((inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in pairs)


def wiring(entry):
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", entry)
    return entry[match.start():] if match else ""


def statements(wires):
    return {" ".join(part.split()) for part in re.split(r"(?:\+ ROUTED|\bNEW)\s", wires.rstrip().rstrip(";"))
            if part.strip()}


# routing layers and the layers of each via (LEF keywords in any case)
lef = open(args.tech_lef).read()
vias = {}
for match in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\b", lef, re.M | re.S | re.I):
    vias[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M | re.I))
allowed = set(args.layers)
routing = {match.group(1) for match in re.finditer(r"^\s*LAYER\s+(\S+)\s+TYPE\s+ROUTING\b", lef, re.M | re.I)}
cuts = {layer for layers in vias.values() for layer in layers} - routing
if not vias or not routing:
    fail(f"{args.tech_lef}: no vias or routing layers read")

# vias of the design's own VIAS section
for match in re.finditer(r"^\s*- (\S+) .*?\+ LAYERS (\S+) (\S+) (\S+)", open(args.patched).read().split("\nCOMPONENTS")[0], re.M):
    vias[match.group(1)] = set(match.group(2, 3, 4))

changed = [line.strip().replace("\\", "") for line in open(args.changed) if line.strip()]
patched_text, patched_match, patched, order = nets_section(args.patched)
_, _, routed, _ = nets_section(args.routed)


def layers(statement):
    found = set()
    for word in re.sub(r"\([^()]*\)", " ", statement).split():
        if word in vias:
            found |= vias[word] - cuts
        elif word in routing:
            found.add(word)
        elif word not in ("RECT", "TAPER", "VIRTUAL"):
            fail(f"wiring not read at {word}: {statement}")
    return found


# A changed net comes without wires, but for one that keeps some above the
# route's layers: those must come back exactly, and any new wire must keep
# to the route's layers.
kept = {line.strip().replace("\\", "") for line in open(args.kept) if line.strip()}
branches = set()
for line in open(args.held):
    words = line.split()
    if not words:
        continue
    if words[0] not in ("anchor", "served") or len(words) != (7 if words[0] == "anchor" else 4):
        fail(f"held branch line not read: {line.strip()}")
    branches.add(words[1].replace("\\", ""))
spliced = dict(patched)
for name in changed:
    if name not in patched or name not in routed:
        fail(f"changed net {name} is missing from the {'patched' if name not in patched else 'routed'} DEF")
    old = statements(wiring(patched[name]))
    if old and name not in kept:
        fail(f"changed net {name} has wiring in the patched DEF")
    if connections(patched[name]) != connections(routed[name]):
        fail(f"changed net {name} connects other pins in the routed DEF")
    wires = wiring(routed[name])
    if not wires and len(connections(routed[name])) > 1:
        fail(f"changed net {name} has no wiring in the routed DEF")
    new = statements(wires)
    if name in branches:
        # the held branch comes back as it was, with the new driver's way to it
        if not old:
            fail(f"changed net {name} has a held branch but no wiring in the patched DEF")
        if old & new:
            fail(f"changed net {name} has held wiring in the routed DEF")
        lines = routed[name].rstrip().rstrip(";").rstrip() + "".join(f"\n      NEW {statement}" for statement in sorted(old))
        routed[name] = lines + " ;\n"
        new |= old
    above = {statement for statement in old if layers(statement) - allowed}
    if not above <= new:
        fail(f"changed net {name} lost {len(above - new)} of its kept wires above the route's layers, "
             f"such as {sorted(above - new)[0]}")
    used = set()
    for statement in new - old:
        used |= layers(statement)
    beyond = used - allowed
    if beyond:
        fail(f"changed net {name} is routed on {', '.join(sorted(beyond))}")
    spliced[name] = routed[name]

# every held net of the routed DEF is without wiring, since it stood as
# special wiring there
for name, entry in routed.items():
    if name not in changed and wiring(entry):
        fail(f"held net {name} has wiring in the routed DEF")

section = "".join(spliced[name] for name in order)
text = patched_text[:patched_match.start(2)] + section + patched_text[patched_match.end(2):]
open(args.out, "w").write(text)
print(f"spliced {len(changed)} changed nets into {len(order)}")
