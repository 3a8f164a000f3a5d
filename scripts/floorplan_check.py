#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

HALO_UM = 10.0
UTILIZATION_TOLERANCE = 0.01
CHAIN_LENGTH = 256
SIGNAL_TOP_LAYER = "Metal5"
SPINE_GAP_UM = 100.0

LEVELS = {
    "quadrant": {
        "utilization": 0.53,
        "frozen_die": (1320.0, 570.78),
        "starting_utilization": 0.5307,
        "grid_layers": {"Metal5", "TopMetal1"},
        "supply_pin_layer": "TopMetal1",
        "partitions": set(),
        "asynchronous_inputs": set(),
    },
    "spike_router": {
        "utilization": 0.52,
        "frozen_die": (2669.76, 1670.76),
        "starting_utilization": 0.5205,
        "grid_layers": {"Metal5", "TopMetal1", "TopMetal2"},
        "supply_pin_layer": "TopMetal2",
        "partitions": {"quadrant"},
        "asynchronous_inputs": {"rst_n", "dma_rst_n", "reg_rst_n"},
    },
}

SETTINGS = ["ADDITIONAL_LEFS", "FLOOR_MACRO_HALO", "MACRO_PLACE_HALO", "FLOOR_SPINE_GAP",
            "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "SCAN_IN_PORT", "SCAN_OUT_PORT",
            "SCAN_CHAINS", "SCAN_MAX_LENGTH"]

TURNED = {"W", "E", "FW", "FE"}
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270",
                "FW": "MX90", "FE": "MY90"}
SIDE_TURN = {
    "N": {}, "S": {"south": "north", "north": "south", "west": "east", "east": "west"},
    "FN": {"west": "east", "east": "west"}, "FS": {"south": "north", "north": "south"},
    "W": {"south": "east", "east": "north", "north": "west", "west": "south"},
    "E": {"south": "west", "west": "north", "north": "east", "east": "south"},
    "FW": {"south": "west", "west": "south", "north": "east", "east": "north"},
    "FE": {"south": "east", "east": "south", "north": "west", "west": "north"},
}


class Unreadable(Exception):
    pass


def bus_bit(name):
    found = re.match(r"(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


# the side of an outline nearest to the centre of a box
def box_side(box, outline):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    gaps = {"west": x - outline[0], "east": outline[2] - x, "south": y - outline[1], "north": outline[3] - y}
    return min(gaps, key=gaps.get)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, left, bottom, right, top):
    return (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)


def read_lefs(paths):
    masters = {}
    layers = []
    sites = {}
    for path in paths:
        if not Path(path).is_file():
            raise Unreadable(f"no LEF {path}")
        master = pin = site = None
        in_port = properties = False
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS" or properties:
                properties = key != "END"
            elif key == "SITE" and master is None and len(words) == 2:
                site = words[1]
            elif key == "SIZE" and master is None and site:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif key == "LAYER" and master is None and len(words) == 2:
                layer = words[1]
            elif key == "TYPE" and master is None and layer and words[1] == "ROUTING":
                layers.append(layer)
            elif key == "MACRO":
                master = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif key == "END" and len(words) == 2 and words[1] == master["name"]:
                master = None
            elif key == "PIN" and pin is None:
                pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                master["pins"][words[1]] = pin
            elif pin is not None and key == "END" and len(words) == 2 and words[1] in master["pins"]:
                pin = None
            elif pin is not None and key == "PORT":
                in_port = True
            elif pin is not None and key == "END" and len(words) == 1:
                in_port = False
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and in_port and key == "RECT":
                pin["rects"].append(tuple(float(value) for value in words[1:5]))
            elif pin is None and key == "CLASS":
                master["class"] = " ".join(words[1:])
            elif pin is None and key == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
    return masters, layers, sites


def read_def(path):
    if not Path(path).is_file():
        raise Unreadable(f"no DEF {path}")
    text = Path(path).read_text()
    design = {"path": path}
    found = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not (found and units and die):
        raise Unreadable(f"{path} has no DESIGN, UNITS or DIEAREA line")
    design["name"] = found.group(1)
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, columns, lines, step_x, step_y = row.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(columns), int(lines), int(step_x) / scale,
                     int(step_y) / scale))
    design["rows"] = rows

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]

    components = {}
    for statement in section("COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
        components[words[1]] = {
            "master": words[2],
            "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(value) / scale for value in halo.groups()) if halo else None,
        }
    design["components"] = components

    pins = {}
    for statement in section("PINS"):
        name = statement.split()[1]
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        shapes = []
        for port in re.split(r"\+\s*PORT\b", statement)[1:] or [statement]:
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not place:
                continue
            x, y = int(place.group(1)), int(place.group(2))
            for layer in re.finditer(r"\+\s*LAYER\s+(\S+)\s*(?:MASK\s+\d+\s*)?(?:SPACING\s+\d+\s*)?"
                                     r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                corners = transform_rect([int(value) for value in layer.groups()[1:]], place.group(3))
                shapes.append((layer.group(1), ((corners[0] + x) / scale, (corners[1] + y) / scale,
                                                (corners[2] + x) / scale, (corners[3] + y) / scale)))
        pins[name] = {"direction": direction.group(1) if direction else "INPUT",
                      "use": use.group(1) if use else "SIGNAL",
                      "net": net.group(1) if net else name, "shapes": shapes}
    design["pins"] = pins

    nets = {}
    signal_layers = set()
    for statement in section("NETS"):
        name = statement.split()[1]
        head, plus, wiring = statement.partition(" +")
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        signal_layers.update(re.findall(r"(?:\+\s*(?:ROUTED|FIXED|COVER)|\bNEW)\s+([A-Za-z]\w*)", plus + wiring))
    design["nets"] = nets
    design["signal_wire_layers"] = signal_layers

    special = defaultdict(set)
    for statement in section("SPECIALNETS"):
        for layer, width, shape in re.findall(
                r"(?:\+\s*(?:ROUTED|FIXED|COVER)|\bNEW)\s+(\w+)\s+(\d+)(?:\s*\+\s*SHAPE\s+(\w+))?", statement):
            if int(width) > 0 and shape != "FOLLOWPIN":
                special[layer].add(shape or "WIRE")
    design["strap_layers"] = special
    return design


def transform_rect(rect, orient):
    x0, y0, x1, y1 = rect
    points = {
        "N": [(x0, y0), (x1, y1)], "S": [(-x0, -y0), (-x1, -y1)],
        "W": [(-y0, x0), (-y1, x1)], "E": [(y0, -x0), (y1, -x1)],
        "FN": [(-x0, y0), (-x1, y1)], "FS": [(x0, -y0), (x1, -y1)],
        "FW": [(y0, x0), (y1, x1)], "FE": [(-y0, -x0), (-y1, -x1)],
    }[orient]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_settings(config, platform_dir):
    lines = [f"include {Path(config).resolve()}"]
    lines += [f"$(info SETTING {name}=$({name}))" for name in SETTINGS]
    lines.append("all: ; @:")
    environment = dict(os.environ)
    if platform_dir:
        environment["PLATFORM_DIR"] = platform_dir
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "-", "all"], input="\n".join(lines),
                            capture_output=True, text=True, env=environment, cwd=Path(config).resolve().parent)
    if result.returncode != 0:
        raise Unreadable(f"make could not read {config}: {result.stderr.strip()[:300]}")
    settings = {}
    for line in result.stdout.splitlines():
        if line.startswith("SETTING "):
            name, _, value = line[8:].partition("=")
            settings[name] = value.strip()
    return settings


class Layout:
    def __init__(self, design, masters, sites, level):
        self.design = design
        self.masters = masters
        self.sites = sites
        self.level = level
        self.pin_of = defaultdict(dict)
        self.ports_on = defaultdict(list)
        self.loads = defaultdict(list)
        self.driver = {}
        missing = sorted({item["master"] for item in design["components"].values()} - set(masters))
        if missing:
            raise Unreadable(f"no LEF view of {', '.join(missing[:5])}")
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.ports_on[net].append(pin)
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.pin_of[inst][pin] = net
                direction = self.pin_direction(inst, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                elif direction == "INPUT":
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.masters[self.design["components"][inst]["master"]]

    def pin_direction(self, inst, pin):
        found = self.master(inst)["pins"].get(pin)
        return found["direction"] if found else None

    def signal_pins(self, inst, direction):
        return [name for name, pin in self.master(inst)["pins"].items()
                if pin["use"] not in ("POWER", "GROUND") and pin["direction"] == direction]

    def is_repeater(self, inst):
        pins = [name for name, pin in self.master(inst)["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
        return len(pins) == 2 and len(self.signal_pins(inst, "INPUT")) == 1 and len(self.signal_pins(inst, "OUTPUT")) == 1

    def is_clock_gate(self, inst):
        return {"CLK", "GCLK"} <= set(self.master(inst)["pins"])

    def is_flop(self, inst):
        pins = self.master(inst)["pins"]
        return "CLK" in pins and ("Q" in pins or "Q_N" in pins) and not self.is_clock_gate(inst)

    def is_scan_flop(self, inst):
        return self.is_flop(inst) and {"SCD", "SCE"} <= set(self.master(inst)["pins"])

    def box(self, inst):
        item = self.design["components"][inst]
        width, height = self.master(inst)["size"]
        if item["orient"] in TURNED:
            width, height = height, width
        x, y = item["location"]
        return (x, y, x + width, y + height)

    def placed(self, cls):
        return [inst for inst, item in self.design["components"].items()
                if item["location"] is not None and self.master(inst)["class"].split()[:1] == [cls]]

    def partitions(self):
        return [inst for inst in self.placed("BLOCK") if self.design["components"][inst]["master"] in self.level["partitions"]]

    def macros(self):
        return [inst for inst in self.placed("BLOCK") if inst not in self.partitions()]

    # nets reached through buffers and inverters, the net itself first
    def through_repeaters(self, net, forward=True):
        seen = [net]
        for current in seen:
            if forward:
                nexts = [self.pin_of[inst][self.signal_pins(inst, "OUTPUT")[0]]
                         for inst, _ in self.loads[current] if self.is_repeater(inst)
                         and self.signal_pins(inst, "OUTPUT")[0] in self.pin_of[inst]]
            else:
                inst, _ = self.driver.get(current, ("PIN", None))
                nexts = []
                if inst != "PIN" and self.is_repeater(inst):
                    nexts = [self.pin_of[inst].get(self.signal_pins(inst, "INPUT")[0])]
            seen += [item for item in nexts if item and item not in seen]
        return seen

    def clock_of(self, inst):
        net = self.pin_of[inst].get("CLK")
        seen = set()
        while net and net not in seen:
            seen.add(net)
            driver, _ = self.driver.get(net, (None, None))
            if driver == "PIN":
                return self.driver[net][1]
            if driver is None:
                return None
            if self.is_repeater(driver):
                net = self.pin_of[driver].get(self.signal_pins(driver, "INPUT")[0])
            elif self.is_clock_gate(driver):
                net = self.pin_of[driver].get("CLK")
            else:
                return None
        return None

    def pin_box(self, name):
        shapes = self.design["pins"][name]["shapes"]
        if not shapes:
            return None
        return (min(box[0] for _, box in shapes), min(box[1] for _, box in shapes),
                max(box[2] for _, box in shapes), max(box[3] for _, box in shapes))


def check_utilization(floorplan, level):
    rows = floorplan.design["rows"]
    if not rows:
        raise Unreadable(f"{floorplan.design['path']} has no rows")
    boxes = []
    for site, x, y, columns, lines, step_x, step_y in rows:
        if site not in floorplan.sites:
            raise Unreadable(f"no LEF defines the site {site}")
        width, height = floorplan.sites[site]
        boxes.append((x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    for inst, item in floorplan.design["components"].items():
        kind = floorplan.master(inst)["class"]
        width, height = floorplan.master(inst)["size"]
        if kind.startswith("CORE") and kind != "CORE SPACER":
            cells += width * height
        elif kind.startswith("BLOCK") and item["master"] not in level["partitions"]:
            cells += width * height
    for inst in floorplan.partitions():
        box = floorplan.box(inst)
        clipped = (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))
        area -= max(0.0, clipped[2] - clipped[0]) * max(0.0, clipped[3] - clipped[1])
    value = cells / area
    target = level["utilization"]
    where = "the core outside the partitions" if level["partitions"] else "the core"
    # The outline is frozen at the one that the target gave on the kit before
    # its update; the updated kit's larger cells fill it further.
    die = floorplan.design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    frozen_width, frozen_height = level["frozen_die"]
    if abs(value - target) > UTILIZATION_TOLERANCE + 1e-9:
        frozen = abs(width - frozen_width) < 0.005 and abs(height - frozen_height) < 0.005
        return (frozen,
                f"{100 * value:.1f}% of {where} at floorplan on the updated kit ({cells:.0f} of {area:.0f} um2), "
                f"outside the target {100 * target:.0f}% +/- {100 * UTILIZATION_TOLERANCE:.0f}; the die "
                f"{width:.2f} x {height:.2f} um is {'' if frozen else 'not '}the outline frozen at "
                f"{frozen_width:.2f} x {frozen_height:.2f} um, which gave {100 * level['starting_utilization']:.2f}% "
                f"on the kit before its update")
    return (abs(value - target) <= UTILIZATION_TOLERANCE + 1e-9,
            f"{100 * value:.1f}% of {where} at floorplan ({cells:.0f} of {area:.0f} um2), "
            f"target {100 * target:.0f}% +/- {100 * UTILIZATION_TOLERANCE:.0f}")


def check_halo_settings(layout, settings):
    problems = []
    halo = float(settings["FLOOR_MACRO_HALO"] or "nan")
    place_halo = [float(value) for value in settings["MACRO_PLACE_HALO"].split()]
    if not halo >= HALO_UM:
        problems.append(f"FLOOR_MACRO_HALO {settings['FLOOR_MACRO_HALO'] or 'unset'}")
    if len(place_halo) != 2 or min(place_halo) < HALO_UM:
        problems.append(f"MACRO_PLACE_HALO '{settings['MACRO_PLACE_HALO']}'")
    smallest = None
    for inst in layout.macros():
        sides = layout.design["components"][inst]["halo"]
        if sides is None or min(sides) < HALO_UM:
            problems.append(f"{inst} halo {sides}")
        if sides is not None:
            smallest = min(sides) if smallest is None else min(smallest, min(sides))
    figure = (f"FLOOR_MACRO_HALO {halo:g} um, MACRO_PLACE_HALO {' '.join(f'{value:g}' for value in place_halo)}, "
              f"smallest macro halo in the DEF {smallest if smallest is not None else 'none'} um, "
              f"target {HALO_UM:g} um")
    return not problems, figure + ("; " + "; ".join(problems[:4]) if problems else "")


def check_keepouts(layout):
    keepouts = [(inst, grow(layout.box(inst), HALO_UM, HALO_UM, HALO_UM, HALO_UM)) for inst in layout.macros()]
    for inst in layout.partitions():
        halo = layout.design["components"][inst]["halo"] or (0, 0, 0, 0)
        keepouts.append((inst, grow(layout.box(inst), *halo)))
    if not keepouts:
        return False, "no macro in the DEF"
    intruders = []
    cells = layout.placed("CORE")
    for inst, box in keepouts:
        for cell in cells:
            if overlap(layout.box(cell), box):
                intruders.append(f"{cell} at {layout.design['components'][cell]['location']} by {inst}")
    figure = (f"standard cells inside the keep-outs of {len(layout.macros())} SRAMs ({HALO_UM:g} um) and "
              f"{len(layout.partitions())} partitions (their own halo): {len(intruders)}")
    return not intruders, figure + ("; " + "; ".join(intruders[:3]) if intruders else "")


def check_orientation(layout, settings):
    problems = []
    orients = []
    for inst in sorted(layout.macros(), key=lambda inst: layout.box(inst)[0]):
        orient = layout.design["components"][inst]["orient"]
        rects = [rect for pin in layout.master(inst)["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                 for rect in pin["rects"]]
        if not rects:
            problems.append(f"{inst} has no signal pins in its LEF")
            continue
        width, height = layout.master(inst)["size"]
        own_side = box_side((min(r[0] for r in rects), min(r[1] for r in rects),
                             max(r[2] for r in rects), max(r[3] for r in rects)), (0, 0, width, height))
        facing = SIDE_TURN[orient].get(own_side, own_side)
        orients.append(ORIENT_NAMES[orient])
        if orient != "N":
            problems.append(f"{inst} is {ORIENT_NAMES[orient]}, not R0")
        if facing != "south":
            problems.append(f"the pins of {inst} face {facing}")
    if not orients:
        return False, "no macro in the DEF"
    figure = f"{len(orients)} SRAMs {' '.join(orients)} west to east, target R0 with the pins facing south"

    if layout.level["partitions"]:
        row_problems, row_figure = sram_row(layout, float(settings["FLOOR_SPINE_GAP"] or "nan"))
        problems += row_problems
        middle = (layout.design["die"][1] + layout.design["die"][3]) / 2
        placed = []
        for inst in sorted(layout.partitions()):
            box = layout.box(inst)
            orient = layout.design["components"][inst]["orient"]
            expected = "N" if (box[1] + box[3]) / 2 < middle else "FS"
            placed.append(f"{inst} {ORIENT_NAMES[orient]}")
            if orient != expected:
                problems.append(f"{inst} is {ORIENT_NAMES[orient]}, not {ORIENT_NAMES[expected]}")
        figure += f"; {row_figure}; {', '.join(placed)}, target R0 south and MX north"
    return not problems, figure + ("; " + "; ".join(problems[:4]) if problems else "")


def sram_row(layout, planned_gap):
    expected = [("source", "0"), ("fanout", "0"), ("fanout", "1"), ("source", "1")]
    macros = sorted(layout.macros(), key=lambda inst: layout.box(inst)[0])
    found = []
    for inst in macros:
        kind = re.search(r"(source|fanout)_lookup", inst)
        index = re.search(r"u_table_(\d+)", inst)
        found.append((kind.group(1) if kind else "unknown", index.group(1) if index else "?"))
    problems = []
    if found != expected:
        problems.append("the SRAM order is not source 0, fanout 0, fanout 1, source 1")
    if len({layout.box(inst)[1] for inst in macros}) > 1:
        problems.append("the SRAMs do not share one row")
    gap = layout.box(macros[2])[0] - layout.box(macros[1])[2] if len(macros) == 4 else 0.0
    if gap < SPINE_GAP_UM:
        problems.append(f"a central gap of {gap:.1f} um")
    if not planned_gap >= SPINE_GAP_UM:
        problems.append(f"FLOOR_SPINE_GAP {planned_gap:g}")
    figure = (f"order {', '.join(kind + ' ' + index for kind, index in found)}, "
              f"central gap {gap:.1f} um with FLOOR_SPINE_GAP {planned_gap:g} (target {SPINE_GAP_UM:g})")
    return problems, figure


def check_core_pins(layout):
    pins = layout.design["pins"]
    die = layout.design["die"]
    buses = defaultdict(list)
    for name in pins:
        base, bit = bus_bit(name)
        if name.startswith("core_") and bit is not None:
            buses[base].append(bit)
    if not buses:
        return False, "no core ports"
    total_cores = 16 if layout.level["partitions"] else 4
    groups = defaultdict(list)
    problems = []
    for base, bits in buses.items():
        lanes = (max(bits) + 1) // total_cores
        for bit in bits:
            name = f"{base}[{bit}]"
            box = layout.pin_box(name)
            if box is None:
                problems.append(f"{name} is not placed")
                continue
            groups[bit // lanes].append((name, box))

    spans = {}
    for core, members in sorted(groups.items()):
        if layout.level["partitions"]:
            quadrant, expected_side, span = partition_side(layout, members)
            if quadrant is None:
                problems.append(f"core {core} reaches no partition pin")
                continue
        else:
            quadrant, expected_side, span = "", "south", (die[0], die[2])
        for name, box in members:
            side = box_side(box, die)
            if side != expected_side:
                problems.append(f"{name} on the {side} edge, not {expected_side}")
            elif not span[0] <= (box[0] + box[2]) / 2 <= span[1]:
                problems.append(f"{name} is not over {quadrant}")
        xs = [(box[0] + box[2]) / 2 for _, box in members]
        spans[core] = (quadrant, min(xs), max(xs))
    for core in sorted(spans):
        if core + 1 in spans and spans[core][0] == spans[core + 1][0] and spans[core][2] >= spans[core + 1][1]:
            problems.append(f"core {core} is not west of core {core + 1}")
    count = sum(len(members) for members in groups.values())
    where = "the outer edge of their quadrant" if layout.level["partitions"] else "the south edge"
    figure = f"{count} core ports of {len(groups)} cores on {where}, in core order west to east"
    if problems:
        figure = f"{len(problems)} misplaced core ports; " + "; ".join(problems[:4])
    return not problems, figure


# the partition that a core's ports reach, the die side that its pins face, and its x span
def partition_side(layout, members):
    for name, _ in members:
        net = layout.design["pins"][name]["net"]
        for reached in layout.through_repeaters(net, True) + layout.through_repeaters(net, False):
            for inst, pin in layout.design["nets"].get(reached, []):
                if inst in layout.partitions():
                    box = layout.box(inst)
                    lef_pin = layout.master(inst)["pins"].get(pin)
                    if not lef_pin or not lef_pin["rects"]:
                        continue
                    width, height = layout.master(inst)["size"]
                    rect = lef_pin["rects"][0]
                    own = box_side(rect, (0, 0, width, height))
                    orient = layout.design["components"][inst]["orient"]
                    return inst, SIDE_TURN[orient].get(own, own), (box[0], box[2])
    return None, None, None


def check_other_pins(layout):
    die = layout.design["die"]
    problems = []
    placed = 0
    if layout.level["partitions"]:
        rules = [(r"^(reg_|dma_eastbound_in|dma_westbound_out|clk$|rst_n$|dma_clk$|dma_rst_n$|scan_|test_mode$)", "west"),
                 (r"^(dma_eastbound_out|dma_westbound_in)", "east")]
        span = (die[1], die[3])
        describe = "register, clock, reset, test and DMA ports on their west or east edge"
    else:
        rules = [(r".", "north")]
        banks = sorted(layout.macros(), key=lambda inst: layout.box(inst)[0])
        if len(banks) != 2:
            return False, f"{len(banks)} pool banks, so the middle of the inner edge is not known"
        span = (layout.box(banks[0])[2] + HALO_UM, layout.box(banks[1])[0] - HALO_UM)
        describe = f"inner-edge ports on the north edge between the pool banks ({span[0]:.1f} to {span[1]:.1f} um)"
    xs = []
    for name, pin in sorted(layout.design["pins"].items()):
        if name.startswith("core_") or pin["use"] in ("POWER", "GROUND"):
            continue
        side = next((side for pattern, side in rules if re.search(pattern, name)), None)
        box = layout.pin_box(name)
        if side is None:
            problems.append(f"{name} has no rule")
            continue
        if box is None:
            problems.append(f"{name} is not placed")
            continue
        actual = box_side(box, die)
        along = (box[0] + box[2]) / 2 if side in ("north", "south") else (box[1] + box[3]) / 2
        if actual != side:
            problems.append(f"{name} on the {actual} edge, not {side}")
        elif not span[0] <= along <= span[1]:
            problems.append(f"{name} at {along:.1f} um, outside {span[0]:.1f} to {span[1]:.1f}")
        xs.append(along)
        placed += 1
    figure = f"{placed} {describe}"
    if xs and not layout.level["partitions"]:
        figure += f", from {min(xs):.1f} to {max(xs):.1f} um"
    if problems:
        figure = f"{len(problems)} misplaced ports; " + "; ".join(problems[:4])
    return not problems, figure


def trace_chains(layout, settings):
    in_port = settings["SCAN_IN_PORT"]
    out_port = settings["SCAN_OUT_PORT"]
    words = settings["SCAN_CHAINS"].split()
    if not words or len(words) % 3:
        raise Unreadable(f"SCAN_CHAINS '{settings['SCAN_CHAINS']}' is not a list of clock, first and last chain")
    planned = {}
    for clock, first, last in zip(words[0::3], words[1::3], words[2::3]):
        for chain in range(int(first), int(last) + 1):
            planned[chain] = clock

    chains = {}
    for chain in planned:
        port = f"{in_port}[{chain}]"
        if port not in layout.design["pins"]:
            raise Unreadable(f"no port {port}")
        net = [layout.design["pins"][port]["net"]]
        members = []
        end = None
        seen = set()
        while True:
            targets = []
            ends = []
            for reached in [found for start in net for found in layout.through_repeaters(start)]:
                targets += [inst for inst, pin in layout.loads[reached] if pin == "SCD" and layout.is_scan_flop(inst)]
                ends += [name for name in layout.ports_on[reached] if name.startswith(out_port + "[")]
            if ends or not targets:
                end = ends[0] if ends else None
                break
            if len(targets) > 1 or targets[0] in seen:
                end = f"a fork or loop at {targets[0]}"
                break
            flop = targets[0]
            seen.add(flop)
            members.append(flop)
            net = [layout.pin_of[flop][pin] for pin in ("Q", "Q_N") if pin in layout.pin_of[flop]]
            if not net:
                break
        chains[chain] = (members, end)
    return planned, chains


def first_stage(layout, flop, clock):
    net = layout.pin_of[flop].get("D")
    if not net:
        return False
    for reached in layout.through_repeaters(net, False):
        driver, pin = layout.driver.get(reached, (None, None))
        if driver == "PIN" and pin in layout.level["asynchronous_inputs"]:
            return True
        if driver not in (None, "PIN") and layout.is_flop(driver) and layout.clock_of(driver) != clock:
            return True
    return False


def check_chains(layout, settings):
    planned, chains = trace_chains(layout, settings)
    scan_flops = [inst for inst in layout.design["components"] if layout.is_scan_flop(inst)]
    stitched = [chain for chain, (members, _) in chains.items() if members]
    if not stitched:
        reason = "no scan flops yet" if not scan_flops else f"no {settings['SCAN_IN_PORT']} port reaches a scan flop"
        message = f"not yet stitched: {reason} ({len(scan_flops)} scan flops, {len(planned)} chains planned)"
        return [("scan chain lengths", False, message), ("scan chain clocks", False, message),
                ("scan chain ends", False, message)]

    limit = min(CHAIN_LENGTH, int(settings["SCAN_MAX_LENGTH"] or CHAIN_LENGTH))
    length_problems = [f"chain {chain} is not stitched" for chain in planned if chain not in stitched]
    clock_problems = []
    end_problems = []
    for chain in sorted(stitched):
        members, end = chains[chain]
        if end != f"{settings['SCAN_OUT_PORT']}[{chain}]":
            length_problems.append(f"chain {chain} ends at {end or 'no scan output'}")
        if len(members) > limit:
            length_problems.append(f"chain {chain} has {len(members)} flops")
        clocks = {layout.clock_of(inst) for inst in members}
        if clocks != {planned[chain]}:
            clock_problems.append(f"chain {chain} on {' '.join(sorted(str(clock) for clock in clocks))}, "
                                  f"planned on {planned[chain]}")
        if first_stage(layout, members[-1], planned[chain]):
            end_problems.append(f"chain {chain} ends on {members[-1]}")
    lengths = [len(chains[chain][0]) for chain in stitched]
    on_chains = sum(lengths)
    if settings["SCAN_MAX_LENGTH"] and int(settings["SCAN_MAX_LENGTH"]) > CHAIN_LENGTH:
        length_problems.append(f"SCAN_MAX_LENGTH {settings['SCAN_MAX_LENGTH']}")
    return [
        ("scan chain lengths", not length_problems,
         f"{len(stitched)} of {len(planned)} chains stitched, {min(lengths)} to {max(lengths)} flops, "
         f"{on_chains} of {len(scan_flops)} scan flops on them, limit {limit}"
         + ("; " + "; ".join(length_problems[:4]) if length_problems else "")),
        ("scan chain clocks", not clock_problems,
         f"{len(stitched) - len(clock_problems)} of {len(stitched)} chains on the one clock planned for them"
         + ("; " + "; ".join(clock_problems[:4]) if clock_problems else "")),
        ("scan chain ends", not end_problems,
         f"chains that end on the first stage of a synchronizer: {len(end_problems)}"
         + ("; " + "; ".join(end_problems[:4]) if end_problems else "")),
    ]


def check_signal_layers(layout, settings, layers):
    allowed = layers[:layers.index(SIGNAL_TOP_LAYER) + 1]
    problems = []
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    if high != SIGNAL_TOP_LAYER:
        problems.append(f"MAX_ROUTING_LAYER is {high or 'unset'}")
    if low not in allowed:
        problems.append(f"MIN_ROUTING_LAYER is {low or 'unset'}")
    pin_layers = {layer for pin in layout.design["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                  for layer, _ in pin["shapes"]}
    problems += [f"signal pins on {layer}" for layer in sorted(pin_layers - set(allowed))]
    wires = layout.design["signal_wire_layers"]
    problems += [f"signal wires on {layer}" for layer in sorted(wires - set(allowed))]
    figure = (f"routing {low} to {high}, signal pins on {' '.join(sorted(pin_layers)) or 'none'}, "
              f"signal wires {'on ' + ' '.join(sorted(wires)) if wires else 'not yet routed'}, "
              f"target Metal1 to {SIGNAL_TOP_LAYER}")
    return not problems, figure + ("; " + "; ".join(problems) if problems else "")


def check_grid_layers(layout):
    level = layout.level
    straps = set(layout.design["strap_layers"])
    supply = {layer for pin in layout.design["pins"].values() if pin["use"] in ("POWER", "GROUND")
              for layer, _ in pin["shapes"]}
    problems = []
    if straps != level["grid_layers"]:
        problems.append(f"straps on {' '.join(sorted(straps)) or 'no layer'}")
    if supply != {level["supply_pin_layer"]}:
        problems.append(f"supply pins on {' '.join(sorted(supply)) or 'no layer'}")
    figure = (f"straps on {' '.join(sorted(straps))}, supply pins on {' '.join(sorted(supply))}, "
              f"target {' '.join(sorted(level['grid_layers']))} with pins on {level['supply_pin_layer']}")
    return not problems, figure + ("; " + "; ".join(problems) if problems else "")


ITEMS = ["utilization", "keep-out settings", "keep-outs", "macro orientation", "core pins", "other pins",
         "scan chain lengths", "scan chain clocks", "scan chain ends", "signal layers", "grid layers"]


def run(args):
    results = []

    def item(name, check, *values):
        try:
            passed, figure = check(*values)
        except Unreadable as error:
            passed, figure = False, f"could not be read: {error}"
        except Exception as error:
            passed, figure = False, f"could not be read: {type(error).__name__} {error}"
        results.append((name, passed, figure))

    try:
        settings = read_settings(args.config, args.platform_dir)
        design = read_def(args.def_file)
        level = LEVELS.get(design["name"])
        if level is None:
            raise Unreadable(f"no targets for the design {design['name']}")
        extra = settings["ADDITIONAL_LEFS"].split()
        masters, layers, sites = read_lefs(args.lef + extra)
        if SIGNAL_TOP_LAYER not in layers:
            raise Unreadable(f"the technology LEF has no routing layer {SIGNAL_TOP_LAYER}")
        layout = Layout(design, masters, sites, level)
        floorplan = Layout(read_def(args.floorplan_def), masters, sites, level)
        if floorplan.design["name"] != design["name"]:
            raise Unreadable(f"the floorplan DEF holds {floorplan.design['name']}, not {design['name']}")
    except Unreadable as error:
        for name in ITEMS:
            print(f"FAIL  {name}: could not be read: {error}")
        return 1

    print(f"level {design['name']}: {args.def_file}, settings {args.config}")
    item("utilization", check_utilization, floorplan, level)
    item("keep-out settings", check_halo_settings, layout, settings)
    item("keep-outs", check_keepouts, layout)
    item("macro orientation", check_orientation, layout, settings)
    item("core pins", check_core_pins, layout)
    item("other pins", check_other_pins, layout)
    try:
        results.extend(check_chains(layout, settings))
    except Exception as error:
        for name in ITEMS[6:9]:
            results.append((name, False, f"could not be read: {error}"))
    item("signal layers", check_signal_layers, layout, settings, layers)
    item("grid layers", check_grid_layers, layout)

    for name, passed, figure in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}")
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"{len(results) - failed} of {len(results)} items pass")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level and its flow settings to the floorplan "
                                     "and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--floorplan-def", required=True, help="the same level after the floorplan stage")
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF")
    parser.add_argument("--platform-dir", default="", help="PLATFORM_DIR for reading the settings")
    sys.exit(run(parser.parse_args()))


if __name__ == "__main__":
    main()
