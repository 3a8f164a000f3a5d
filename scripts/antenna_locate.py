#!/usr/bin/env python3
"""Name the cell and the input nets of each violation of an antenna report."""

import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from antenna_report import read  # noqa: E402

INSTANCE_NAME = 1
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NO_GATES = re.compile(r"VIA_|via|sg13g2_fill_|sg13g2_antenna")


def read_def(path):
    """Master of each component, and the nets of each instance pin."""
    masters = {}
    pins = {}
    ports = set()
    section = None
    net = None
    connecting = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            # the layout names instances without the DEF's escapes
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1].replace("\\", "")] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    connecting = True
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if not connecting:
                    continue
                head = line.split("+", 1)
                for instance, pin in CONNECTION.findall(head[0]):
                    if instance == "PIN":
                        ports.add(net)
                    else:
                        pins[(instance.replace("\\", ""), pin)] = net
                if len(head) > 1:
                    connecting = False
    if not masters or not pins:
        sys.exit(f"antenna_locate: no components or nets read from {path}")
    return masters, pins, ports


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
    return directions


class Level:
    """One level's GDS cell with its DEF connectivity."""

    def __init__(self, layout, cell, def_path, directions):
        self.layout = layout
        self.cell = cell
        self.masters, self.pins, self.ports = read_def(def_path)
        self.directions = directions
        self.inputs = {}
        for (instance, pin), net in self.pins.items():
            master = self.masters.get(instance)
            if self.directions.get((master, pin)) == "INPUT":
                self.inputs.setdefault(instance, []).append((pin, net))

    def instances_at(self, point):
        found = []
        for instance in self.cell.each_overlapping_inst(db.Box(point, point)):
            if not instance.bbox().contains(point):
                continue
            properties = dict(self.layout.properties(instance.prop_id)) if instance.prop_id else {}
            found.append((str(properties.get(INSTANCE_NAME, "")), instance))
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--quadrant-def", help="the quadrant's DEF, for a top that holds quadrants")
    parser.add_argument("--quadrant-cell", default="quadrant")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--require-edge", action="store_true",
                        help="fail unless there are violations and each lies on a net across a quadrant's edge")
    parser.add_argument("--removed",
                        help="the edge diodes taken out, one instance name first on each line; a net that held one "
                             "counts with the nets across the edge, since a repair buffer may have come between "
                             "the diode's gate and the edge after the diode was placed")
    args = parser.parse_args()

    counts, items, problems = read(args.report)
    if problems:
        for problem in problems:
            print(f"error {problem}")
        sys.exit(1)

    layout = db.Layout()
    layout.read(args.gds)
    top_cell = layout.cell(args.top)
    if top_cell is None:
        sys.exit(f"antenna_locate: no cell {args.top} in {args.gds}")
    directions = read_directions(args.lef)
    top = Level(layout, top_cell, args.top_def, directions)
    quadrant = None
    if args.quadrant_def and args.top != args.quadrant_cell:
        quadrant = Level(layout, layout.cell(args.quadrant_cell), args.quadrant_def, directions)

    # nets across a quadrant's edge: at the top those that reach a quadrant
    # instance, inside a quadrant those of its ports
    partitions = {name for name, master in top.masters.items() if master == args.quadrant_cell}
    top_edge = {net for (instance, _), net in top.pins.items() if instance in partitions}
    if args.top == args.quadrant_cell:
        top_edge = set(top.ports)
    diode_nets = set()
    if args.removed:
        removed = [line.split()[0] for line in open(args.removed) if line.strip()]
        if not removed:
            sys.exit(f"antenna_locate: no diodes listed in {args.removed}")
        nets = {instance: net for (instance, _), net in top.pins.items()}
        missing = [name for name in removed if name not in nets]
        if missing:
            sys.exit(f"antenna_locate: {len(missing)} removed diodes not in {args.top_def}, such as {missing[0]}")
        diode_nets = {nets[name] for name in removed} - top_edge

    total = 0
    on_edge = 0
    for rule, markers in items.items():
        for centre, others in markers:
            total += 1
            point = db.Point(round(centre[0] / layout.dbu), round(centre[1] / layout.dbu))
            where, level, edge, held = args.top, top, top_edge, diode_nets
            candidates = top.instances_at(point)
            for name, instance in candidates:
                if quadrant is not None and instance.cell.name == args.quadrant_cell:
                    where, level, edge, held = name, quadrant, quadrant.ports, set()
                    point = instance.cplx_trans.inverted() * point
                    candidates = quadrant.instances_at(point)
                    break
            cells = [(name, instance) for name, instance in candidates
                     if name and not NO_GATES.match(instance.cell.name)]
            text = f"violation {rule} at {centre[0]:.3f} {centre[1]:.3f} um in {where}"
            if len(cells) != 1:
                listed = " ".join(f"{name}:{instance.cell.name}" for name, instance in cells)
                print(f"{text}: {len(cells)} gate cells found {listed} {' '.join(others)}".rstrip())
                continue
            name, instance = cells[0]
            nets = level.inputs.get(name, [])
            crossing = [net for _, net in nets if net in edge or net in held]
            if crossing:
                on_edge += 1
            listed = " ".join(f"{pin}={net}{' (edge)' if net in edge else ' (edge diode)' if net in held else ''}"
                              for pin, net in nets)
            print(f"{text} cell {name} ({instance.cell.name}) inputs {listed} {' '.join(others)}".rstrip())

    print(f"violations {total}, on a cell with an input across a quadrant's edge or on a net of a removed "
          f"edge diode {on_edge}" + (f" ({len(diode_nets)} such nets not across the edge)" if args.removed else ""))
    if args.require_edge:
        if total and on_edge == total:
            print("LOCATE PASS every violation lies on a net across a quadrant's edge or on a net of a removed edge diode")
        else:
            print("LOCATE FAIL violations are missing or lie away from the quadrants' edges")
            sys.exit(1)


if __name__ == "__main__":
    main()
