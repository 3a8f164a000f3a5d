#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--pins", required=True, help="net, has, gained or lost, cell, pin, new net, box")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--top-layer", required=True, help="highest layer that the route step may use")
parser.add_argument("--out", required=True)
parser.add_argument("--kept", required=True, help="nets that go to the route step with wires")
parser.add_argument("--held", required=True,
                    help="branches that the route step holds as they are: their anchors and the pins they serve")
args = parser.parse_args()


def fail(message):
    print(f"trim: {message}", file=sys.stderr)
    sys.exit(1)


# layers, wire widths and via shapes (LEF keywords in any case)
lef = open(args.tech_lef).read()
order = []
widths = {}
for match in re.finditer(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", lef, re.M | re.S | re.I):
    kind = re.search(r"^\s*TYPE\s+(\w+)", match.group(2), re.M | re.I)
    if kind is None:
        continue
    order.append(match.group(1))
    if kind.group(1).upper() == "ROUTING":
        width = re.search(r"^\s*WIDTH\s+([\d.]+)", match.group(2), re.M | re.I)
        widths[match.group(1)] = float(width.group(1))
vias = {}
for match in re.finditer(r"^\s*VIA\s+(\S+)(.*?)^\s*END\s+\1\b", lef, re.M | re.S | re.I):
    shapes = []
    for layer in re.finditer(r"^\s*LAYER\s+(\S+)\s*;(.*?)(?=^\s*LAYER\s|\Z)", match.group(2), re.M | re.S | re.I):
        for rect in re.finditer(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", layer.group(2)):
            shapes.append((layer.group(1), tuple(float(value) for value in rect.groups())))
    vias[match.group(1)] = shapes
if args.top_layer not in order or not widths or not vias:
    fail(f"{args.tech_lef}: layers, widths or vias not read")
upper = set(order[order.index(args.top_layer) + 1:])

text = open(args.def_file).read()
scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
nets_start = re.search(r"^NETS \d+ ;\n", text, re.M).end()
entry_pattern = r"^    - {} .*?;\n"


def find_entry(name):
    pattern = re.compile(entry_pattern.format(re.escape(name)), re.M | re.S)
    match = pattern.search(text, nets_start)
    if match is None:
        fail(f"net {name} not found")
    return match


# a wire statement as its shapes: (layer, box) in database units
def shapes_of(statement):
    words = re.findall(r"\([^()]*\)|\S+", statement)
    layer = words[0]
    if layer not in widths:
        fail(f"wiring not read: {statement}")
    points = []
    found = []
    index = 1
    half = widths[layer] * scale / 2
    while index < len(words):
        word = words[index]
        if word.startswith("("):
            values = word[1:-1].split()
            if points:
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
            else:
                x, y = int(values[0]), int(values[1])
            points.append((x, y))
        elif word == "RECT":
            values = [int(value) for value in words[index + 1][1:-1].split()]
            x, y = points[-1]
            found.append((layer, (x + values[0], y + values[1], x + values[2], y + values[3])))
            index += 1
        elif word in vias:
            x, y = points[-1]
            for via_layer, (x0, y0, x1, y1) in vias[word]:
                found.append((via_layer, (x + x0 * scale, y + y0 * scale, x + x1 * scale, y + y1 * scale)))
        elif word not in ("TAPER", "VIRTUAL"):
            fail(f"wiring not read at {word}: {statement}")
        index += 1
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        found.append((layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)))
    return found


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def layers_of(statement_shapes):
    return {layer for layer, _ in statement_shapes}


def statements_of(entry):
    start = re.search(r"\+ ROUTED ", entry)
    if start is None:
        return entry.rstrip().rstrip(";").rstrip(), []
    parts = re.split(r"(?:\+ ROUTED|\bNEW)\s", entry[start.start():].rstrip().rstrip(";"))
    return entry[:start.start()].rstrip(), [" ".join(part.split()) for part in parts if part.strip()]


def entry_of(head, statements):
    if not statements:
        return head + " ;\n"
    lines = [f"      + ROUTED {statements[0]}"] + [f"      NEW {statement}" for statement in statements[1:]]
    return head + "\n" + "\n".join(lines) + " ;\n"


pins = {}
for line in open(args.pins):
    words = line.split()
    if not words:
        continue
    if len(words) != 9 or words[1] not in ("has", "gained", "lost"):
        fail(f"pin line not read: {line.strip()}")
    pins.setdefault(words[0], []).append((words[1], words[2], words[3], words[4], tuple(int(w) for w in words[5:])))

replaced = {}
kept = []
branches = []
for net, net_pins in pins.items():
    head, statements = statements_of(find_entry(net).group(0))
    shapes = [shapes_of(statement) for statement in statements]
    metal = [[(layer, box) for layer, box in item if layer in widths] for item in shapes]

    def touching(first, second):
        return any(a_layer == b_layer and touch(a_box, b_box) for a_layer, a_box in metal[first]
                   for b_layer, b_box in metal[second])

    def on_pin(item, box):
        return any(layer == "Metal1" and touch(shape, box) for layer, shape in metal[item])

    count = len(statements)
    links = [set() for _ in range(count)]
    for first in range(count):
        for second in range(first + 1, count):
            if touching(first, second):
                links[first].add(second)
                links[second].add(first)
    held = [box for status, _, _, _, box in net_pins if status == "has"]
    lost = [(cell, pin, to, box) for status, cell, pin, to, box in net_pins if status == "lost"]
    for box in held:
        if not any(on_pin(item, box) for item in range(count)):
            fail(f"net {net}: a pin that it keeps touches none of its wires")

    def paths(sources, targets_list):
        # the wires on the shortest ways from the sources to each target
        parent = {item: None for item in sources}
        queue = sorted(sources)
        for item in queue:
            for other in sorted(links[item]):
                if other not in parent:
                    parent[other] = item
                    queue.append(other)
        found = set()
        for targets in targets_list:
            reached = sorted(item for item in targets if item in parent)
            if not reached:
                return None
            item = reached[0]
            while item is not None and item not in sources and item not in found:
                found.add(item)
                item = parent[item]
        return found

    # the ways between the kept pins stay, the ways on to the lost pins go,
    # and every other wire (patches, stubs) goes with the nearer of the two
    ends = [{item for item in range(count) if on_pin(item, box)} for box in held]
    keep = paths(ends[0], ends[1:])
    if keep is None:
        fail(f"net {net}: a pin that it keeps is not joined to the others by its wires")
    keep |= ends[0]
    lost_ends = [{item for item in range(count) if on_pin(item, box)} for _, _, _, box in lost]
    drop = paths(keep, [touched for touched in lost_ends if touched]) or set()
    side = {item: "keep" for item in keep}
    side.update({item: "drop" for item in drop})
    queue = sorted(side)
    for item in queue:
        for other in sorted(links[item]):
            if other not in side:
                side[other] = side[item]
                queue.append(other)
    alive = {item for item in range(count) if side.get(item, "keep") == "keep"}
    gone = set(range(count)) - alive
    high = {item for item in gone if layers_of(shapes[item]) & upper}
    if not high:
        replaced[net] = (head, [statements[item] for item in sorted(alive)])
        kept.append(net)
        continue

    # Wire above the route's layers that led to lost pins alone goes, with
    # the rest of that branch, to the net that took the pins. The wire left
    # behind gives up what touches that branch, and the route mends it.
    targets = {to for _, _, to, _ in lost}
    if len(targets) != 1:
        fail(f"net {net}: its wire above {args.top_layer} led to pins that went to {len(targets)} nets")
    target = targets.pop()
    target_head, target_statements = statements_of(find_entry(target).group(0))
    if target_statements:
        fail(f"net {net}: {target} has wires of its own")
    given = set()
    stack = [min(high)]
    while stack:
        item = stack.pop()
        if item not in given:
            given.add(item)
            stack.extend(links[item] & gone)
    if not high <= given:
        fail(f"net {net}: its wire above {args.top_layer} is in pieces")
    left = {item for item in alive if not links[item] & given}
    if any(layers_of(shapes[item]) & upper for item in alive - left):
        fail(f"net {net}: its wire above {args.top_layer} meets the branch that {target} takes over")
    # The router cuts back wire that leads past its new driver, Metal5 too,
    # so the route step holds the branch as it is and joins the new driver
    # to an anchor where the branch met the wire left behind, on a layer
    # that the route may use. The pins on the branch are served by it.
    joins = []
    for item in sorted(given):
        for other in sorted(links[item] & (alive - left)):
            for layer, box in metal[item]:
                if layer in upper:
                    continue
                for other_layer, other_box in metal[other]:
                    if other_layer == layer and touch(box, other_box):
                        joins.append((layer, (max(box[0], other_box[0]), max(box[1], other_box[1]),
                                              min(box[2], other_box[2]), min(box[3], other_box[3]))))
    if not joins:
        fail(f"net {net}: the branch that {target} takes over meets the wire left behind on no layer "
             f"up to {args.top_layer}")
    # overlapping joins on one layer make one anchor
    anchors = []
    for layer, box in sorted(set(joins)):
        for index, (other_layer, other_box) in enumerate(anchors):
            if other_layer == layer and touch(box, other_box):
                anchors[index] = (layer, (min(box[0], other_box[0]), min(box[1], other_box[1]),
                                          max(box[2], other_box[2]), max(box[3], other_box[3])))
                break
        else:
            anchors.append((layer, box))
    for layer, box in anchors:
        branches.append(f"anchor {target} {layer} {' '.join(str(round(value)) for value in box)}")
    served = [(cell, pin) for cell, pin, to, box in lost
              if to == target and any(on_pin(item, box) for item in given)]
    if len(served) != len(lost):
        fail(f"net {net}: the branch that {target} takes over does not reach every pin that {target} took")
    branches += [f"served {target} {cell} {pin}" for cell, pin in served]
    replaced[net] = (head, [statements[item] for item in sorted(left)])
    replaced[target] = (target_head, [statements[item] for item in sorted(given)])
    kept += [net, target]
    print(f"trim: {net} gives {len(given)} wires to {target}, of which {len(high)} reach above {args.top_layer}, "
          f"and drops {len(gone - given) + len(alive - left)}")

for net, (head, statements) in replaced.items():
    match = find_entry(net)
    text = text[:match.start()] + entry_of(head, statements) + text[match.end():]
    print(f"trim: {net} keeps {len(statements)} wires")
open(args.out, "w").write(text)
open(args.held, "w").write("".join(f"{line}\n" for line in branches))
open(args.kept, "w").write("".join(f"{net}\n" for net in sorted(set(net for net in kept if replaced[net][1]))))
