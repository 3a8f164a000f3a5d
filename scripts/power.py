#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_PERIOD_NS = 8.696
SUPPLY_V = 1.2

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
MODULE = re.compile(r"^module\s+(\w+)\b(.*?)^endmodule", re.M | re.S)

UNITS_TOP = {
    "u_source_lookup": "lookups", "u_row_sequencer": "lookups", "u_fanout_lookup": "lookups",
    "u_entry_distributor": "distributor", "u_register_port": "register port",
    "u_dma_passthrough": "DMA pass-through", "u_ingress_arbiter": "ingress arbiter",
    "u_tick_barrier": "tick barrier", "u_core_reset_sync": "reset synchronizers",
    "u_dma_reset_sync": "reset synchronizers", "u_reg_reset_sync": "reset synchronizers",
}
UNITS_QUADRANT = {
    "u_spike_ingress": "ingress", "u_slot_store": "slot store", "u_event_egress": "egress",
    "u_quadrant_barrier": "barrier",
}
# the units that record power-1 gives one by one; the rest of a level's power
# is its other units together
NAMED_UNITS = {
    "top": ("lookups", "distributor", "register port", "DMA pass-through", "ingress arbiter", "tick barrier", "spares"),
    "quadrant": ("ingress", "slot store", "egress", "barrier", "spares"),
}
LEVEL_ORDER = {"block": 0, "top": 1, "quadrant": 2}
CATEGORIES = ("clock tree", "clock gates", "register clock pins", "other register power", "logic", "SRAM macros")
LEAKAGE_CLASSES = ("logic", "spares", "decap", "SRAM macros")


class Netlist:
    def __init__(self, path, module):
        text = path.read_text()
        body = None
        for match in MODULE.finditer(text):
            if match.group(1) == module:
                body = match.group(2)
        if body is None:
            raise ValueError(f"{path} has no module {module}")
        self.ports = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?\\?(\S+?)\s*;", body, re.M))
        self.cells = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        for match in INSTANCE.finditer(body):
            cell, name, connections = match.groups()
            if cell in ("input", "output", "wire", "inout", "assign"):
                continue
            name = name.lstrip("\\")
            pins = {pin: net.strip().lstrip("\\").strip() for pin, net in CONNECTION.findall(connections)}
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS.get(cell, ()) or (cell not in OUTPUT_PINS and pin in ("X", "Y", "Q", "GCLK")):
                    self.drivers[net] = (name, pin)
                else:
                    for part in net.strip("{}").split(","):
                        self.loads[part.strip().lstrip("\\").strip()].append((name, pin))


OUTPUT_PINS = {"sg13g2_tiehi": ("L_HI",), "sg13g2_tielo": ("L_LO",)}


def is_flop(cell):
    return bool(re.match(r"sg13g2_s?df", cell))


def is_gate(cell):
    return cell in ("sg13g2_slgcp_1", "sg13g2_lgcp_1")


def is_macro(cell):
    return cell.startswith("RM_IHPSG13")


def is_buffer(cell):
    return bool(re.match(r"sg13g2_(buf|inv)_\d+$", cell))


def clock_network(netlist):
    # each clock pin traced up through buffers, inverters and gates; a
    # register counts as gated only when the trace reaches a port
    tree, gates, behind, above, roots = set(), set(), {}, {}, {}
    sinks = []
    for name, (cell, pins) in netlist.cells.items():
        for pin in ("CLK", "A_CLK", "clk"):
            if pin in pins and (is_flop(cell) or is_gate(cell) or is_macro(cell) or cell == "quadrant"):
                sinks.append((name, pins[pin]))
    seen = {}

    def walk(net):
        if net in seen:
            return seen[net]
        seen[net] = (None, [], None)
        driver = netlist.drivers.get(net)
        result = (None, [], net if driver is None else None)
        if driver:
            name, _ = driver
            cell, pins = netlist.cells[name]
            if is_gate(cell):
                gates.add(name)
                _, cells, root = walk(pins["CLK"])
                result = (name, cells, root)
            elif is_buffer(cell):
                tree.add(name)
                gate, cells, root = walk(pins["A"])
                result = (gate, [name] + cells, root)
            else:
                result = (None, [], None)
        seen[net] = result
        return result

    for name, net in sinks:
        gate, cells, root = walk(net)
        if is_flop(netlist.cells[name][0]):
            behind[name] = gate if root is not None and root in netlist.ports else None
        roots[name] = root
        if not is_gate(netlist.cells[name][0]):
            above[name] = cells
    return tree, gates, behind, above, roots


def unit_names(netlist, table):
    # a cell's unit is in its name, else it is the unit of what it drives
    units = {}
    for name, (cell, _) in netlist.cells.items():
        head = name.split(".", 1)[0]
        if name.startswith("spare_"):
            units[name] = "spares"
        elif cell.startswith("sg13g2_decap") or cell == "sg13g2_antennanp" or cell.startswith("sg13g2_fill"):
            units[name] = "decap and diodes"
        elif head in table and "." in name:
            units[name] = table[head]
        elif cell == "quadrant":
            units[name] = "quadrant"

    def vote(name, depth=0):
        if name in units:
            return units[name]
        if depth > 60:
            return "other"
        units[name] = "other"
        counts = defaultdict(int)
        cell, pins = netlist.cells[name]
        for pin, net in pins.items():
            if netlist.drivers.get(net, (None,))[0] != name:
                continue
            loads = netlist.loads.get(net, [])
            if not loads:
                counts["ports"] += 1
            for load, _ in loads:
                counts[vote(load, depth + 1)] += 1
        counts.pop("other", None)
        if counts:
            best = max(sorted(counts), key=lambda key: counts[key])
            units[name] = "links to the quadrants" if best == "quadrant" else best
        return units[name]

    for name in netlist.cells:
        vote(name)
    return units


def figure_order(figure):
    order = ("total", "category/", "leakage", "hold buffers", "clock pins/", "unit/", "recovery/", "model/", "coverage", "registers")
    return next((index for index, head in enumerate(order) if figure.startswith(head)), len(order))


def read_figures(path):
    label = None
    figures = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("source\t") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}: unread line '{line.strip()}'")
            source, point, level, figure, value, unit = fields
            if label not in (None, source):
                raise ValueError(f"{path}: figures of {label} and {source}")
            label = source
            figures[point, level, figure] = (float(value), unit)
    if label is None:
        raise ValueError(f"{path}: no figures")
    return label, figures


def read_ungated(path):
    # level, pattern with * for any text, reason
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3 or fields[0] not in ("top", "quadrant"):
            raise ValueError(f"{path}:{number}: not 'level pattern reason'")
        regex = re.compile(".*".join(re.escape(part) for part in fields[1].split("*")))
        entries.append((fields[0], fields[1], regex, fields[2].strip()))
    return entries


def read_instances(path):
    table = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                table[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                          float(row["leakage_w"]))
            except (TypeError, ValueError, KeyError):
                raise ValueError(f"{path}: unread row {row}")
    return table


def read_activity(path):
    header, figures, pins = {}, {}, {}
    ended = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "figure" and len(fields) == 3:
                figures[fields[1]] = float(fields[2])
            elif fields[0] == "end" and len(fields) == 2:
                ended = int(fields[1])
            elif len(fields) == 2:
                header[fields[0]] = fields[1]
            elif len(fields) == 3:
                pins[fields[0]] = (int(fields[1]), float(fields[2]))
    return header, figures, pins, ended


def mw(value):
    return f"{value * 1e3:.3f}"


def uw(value):
    return f"{value * 1e6:.1f}"


def table(title, header, rows):
    print(title)
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if i == 0 else str(cell).rjust(width) for i, (cell, width) in enumerate(zip(row, widths))]
        print("  " + "  ".join(cells).rstrip())
    print()


class Level:
    def __init__(self, netlist, units):
        self.netlist = netlist
        self.units = units
        self.tree, self.gates, self.behind, self.above, self.roots = clock_network(netlist)
        self.sinks_below = defaultdict(int)
        for cells in self.above.values():
            for cell in cells:
                self.sinks_below[cell] += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--points", nargs="+", required=True)
    parser.add_argument("--reference")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--netlists", type=Path, nargs=2, required=True)
    parser.add_argument("--quadrants", nargs="+", required=True)
    parser.add_argument("--tick-cycles", type=int, required=True)
    parser.add_argument("--signoff", type=Path)
    parser.add_argument("--what-if", type=Path)
    parser.add_argument("--hold", type=Path, nargs="*")
    parser.add_argument("--slack", type=Path)
    parser.add_argument("--size-slack", type=float, default=1.0)
    parser.add_argument("--liberty", type=Path)
    parser.add_argument("--targets", nargs="*", default=[], help="point=mW, the highest whole-block power")
    parser.add_argument("--coverage", type=float, help="lowest share of register clock pins behind a gate, %%")
    parser.add_argument("--ungated", type=Path, help="registers left ungated, with their reasons")
    parser.add_argument("--misses", type=Path, help="checks that are listed misses, with their reasons")
    parser.add_argument("--compare", type=Path, nargs="*", default=[], help="figures of earlier runs")
    parser.add_argument("--label", default="this run")
    parser.add_argument("--write", type=Path, help="folder for this run's figures and lists")
    args = parser.parse_args()

    results = []
    coverage = {}
    every_cycle = {}
    own_figures = []
    model_figures = []

    def judge(name, passed, text):
        results.append((name, passed, text))

    quadrant_netlist = Netlist(args.netlists[0], "quadrant")
    top_netlist = Netlist(args.netlists[1], "spike_router")
    quadrant = Level(quadrant_netlist, unit_names(quadrant_netlist, UNITS_QUADRANT))
    top = Level(top_netlist, unit_names(top_netlist, UNITS_TOP))

    def locate(instance):
        head, _, rest = instance.partition("/")
        if rest and head in args.quadrants:
            return quadrant, head, rest
        return top, "top", instance

    points = {}
    for point in args.points + ([args.reference] if args.reference else []):
        folder = args.folder / point
        try:
            header, figures, pins, ended = read_activity(folder / "activity.txt")
        except OSError as error:
            judge(f"activity/{point}", False, str(error))
            continue
        if ended != len(pins):
            judge(f"activity-file/{point}", False, f"the activity file stops before its end ({len(pins)} pins read)")
        missing_path = folder / "typ" / "missing.txt"
        try:
            missing = missing_path.read_text().split()
            passed = not missing
            text = (f"every cell pin of the netlist has activity from the simulation" if passed else
                    f"{len(missing)} pins of the netlist have no activity from the simulation (first {missing[0]})")
            judge(f"activity/{point}", passed, text)
        except OSError as error:
            judge(f"activity/{point}", False, f"{missing_path}: {error}")
        corners = {}
        for corner in args.corners:
            try:
                corners[corner] = read_instances(folder / corner / "instances.tsv")
            except (OSError, ValueError) as error:
                judge(f"session/{point}/{corner}", False, str(error))
        still = None
        if (folder / "typ" / "instances_still.tsv").exists():
            still = read_instances(folder / "typ" / "instances_still.tsv")
        points[point] = dict(header=header, figures=figures, pins=pins, corners=corners, still=still)
        if "typ" in corners:
            netlist_count = len(top.netlist.cells) + len(args.quadrants) * (len(quadrant.netlist.cells) - 1)
            judge(f"session/{point}/typ", len(corners["typ"]) == netlist_count,
                  f"{len(corners['typ'])} instances with power, {netlist_count} in the netlists")

    def breakdown(point, corner="typ"):
        data = points[point]
        instances = data["corners"][corner]
        still = data["still"] if corner == "typ" else None
        sums = defaultdict(float)
        for instance, (cell, internal, switching, leakage) in instances.items():
            level, scope, local = locate(instance)
            unit = level.units.get(local, "other")
            dynamic = internal + switching
            if is_macro(cell):
                category = "SRAM macros"
            elif local in level.gates:
                category = "clock gates"
            elif local in level.tree:
                category = "clock tree"
            elif is_flop(cell):
                category = "other register power"
                if still and instance in still:
                    clock_part = dynamic - (still[instance][1] + still[instance][2])
                    sums[scope, "category", "register clock pins"] += clock_part
                    sums[scope, "unit", unit, "register clock pins"] += clock_part
                    sums[scope, "clock pins", "behind a gate" if level.behind.get(local) else "clocked always"] += clock_part
                    dynamic -= clock_part
                    sums[scope, "unit", unit] += clock_part
                    sums[scope, "total"] += clock_part
                    sums[scope, "dynamic"] += clock_part
                    if local.startswith("spare_"):
                        sums[scope, "spare flops"] += clock_part
                if local.startswith("spare_"):
                    sums[scope, "spare flops"] += dynamic + leakage
            else:
                category = "logic"
            if local.startswith("hold"):
                sums[scope, "hold buffers"] += dynamic + leakage
            leakage_class = ("SRAM macros" if is_macro(cell) else "decap" if cell.startswith("sg13g2_decap")
                             else "spares" if local.startswith("spare_") else "logic")
            sums[scope, "category", category] += dynamic
            sums[scope, "leakage", leakage_class] += leakage
            sums[scope, "unit", unit] += dynamic + leakage
            sums[scope, "unit", unit, "dynamic"] += dynamic
            sums[scope, "total"] += dynamic + leakage
            sums[scope, "dynamic"] += dynamic
            sums[scope, "leakage"] += leakage
        return sums

    def total(sums, key="total"):
        return sum(sums[scope, key] for scope in ["top"] + args.quadrants)

    def quadrant_mean(sums, *key):
        return sum(sums[(scope,) + key] for scope in args.quadrants) / len(args.quadrants)

    # windows
    rows = []
    for point, data in points.items():
        header, figures = data["header"], data["figures"]
        rows.append([point, header.get("window_start_ns", "-"), header.get("window_end_ns", "-"),
                     header.get("window_cycles", "-"), header.get("window_ticks", "-"),
                     f"{figures.get('entries_in_window', 0):.0f}", f"{figures.get('events_in_window', 0):.0f}",
                     f"{figures.get('pool_overflow', 0):.0f}"])
    table("Windows of the netlist simulation", ["point", "start ns", "end ns", "cycles", "ticks", "entries",
                                                 "events", "POOL_OVERFLOW"], rows)

    summaries = {point: breakdown(point) for point in points if "typ" in points[point]["corners"]}

    # totals and categories
    rows = []
    for point, sums in summaries.items():
        rows.append([point, mw(total(sums)), mw(sums["top", "total"]), mw(quadrant_mean(sums, "total")),
                     *[mw(sums[scope, "total"]) for scope in args.quadrants]])
    table("Power at the typical corner (mW): whole block, the top's own cells, each quadrant",
          ["point", "block", "top own", "quadrant mean", *args.quadrants], rows)

    for scope_name, pick in (("the top's own cells", lambda sums, *key: sums[("top",) + key]),
                             ("a quadrant (mean of the four)", quadrant_mean)):
        rows = []
        for point, sums in summaries.items():
            whole = pick(sums, "total")
            row = [point, mw(whole)]
            for category in CATEGORIES:
                value = pick(sums, "category", category)
                row.append(f"{mw(value)} ({100 * value / whole:.1f}%)" if whole else "-")
            value = pick(sums, "leakage")
            row.append(f"{uw(value)} uW")
            rows.append(row)
        table(f"By category, {scope_name}, typical corner (mW, share of the total)",
              ["point", "total", *CATEGORIES, "leakage"], rows)

    # clock network, and how much of it stops in idle
    if "idle" in summaries and "full_rate" in summaries:
        rows = []
        for scope_name, pick in (("top", lambda sums, *key: sums[("top",) + key]), ("quadrant", quadrant_mean)):
            for point in ("full_rate", "idle"):
                sums = summaries[point]
                parts = [pick(sums, "category", "clock tree"), pick(sums, "category", "clock gates"),
                         pick(sums, "clock pins", "behind a gate"), pick(sums, "clock pins", "clocked always")]
                rows.append([scope_name, point] + [mw(part) for part in parts] + [mw(sum(parts))])
        table("Clock network at full rate and idle (mW): tree, gates, clock pins of the registers behind a gate "
              "and of those clocked always", ["scope", "point", "tree", "gates", "gated pins", "ungated pins", "total"], rows)

    # leakage by class at each corner
    for scope_name, scopes in (("top", ["top"]), ("quadrant", args.quadrants[:1])):
        rows = []
        reference_point = "idle" if "idle" in points else next(iter(points))
        for corner in args.corners:
            if corner not in points[reference_point]["corners"]:
                continue
            sums = breakdown(reference_point, corner)
            rows.append([corner] + [uw(sum(sums[scope, "leakage", key] for scope in scopes)) for key in LEAKAGE_CLASSES]
                        + [uw(sum(sums[scope, "leakage"] for scope in scopes))])
        table(f"Leakage by cell class, {scope_name} ({'one of four' if scope_name == 'quadrant' else 'own cells'}), "
              f"point {reference_point} (uW)", ["corner", *LEAKAGE_CLASSES, "total"], rows)

    # units
    for scope_name, pick, names in (
            ("top", lambda sums, *key: sums[("top",) + key],
             ["lookups", "distributor", "register port", "DMA pass-through", "ingress arbiter", "tick barrier",
              "reset synchronizers", "links to the quadrants", "ports", "spares", "decap and diodes", "other"]),
            ("quadrant (mean of the four)", quadrant_mean,
             ["ingress", "slot store", "egress", "barrier", "ports", "spares", "decap and diodes", "other"])):
        rows = []
        for point, sums in summaries.items():
            rows.append([point] + [mw(pick(sums, "unit", name)) for name in names])
        table(f"By unit, {scope_name}, typical corner (mW; cells the flow added go to the unit they drive)",
              ["point", *names], rows)

    # clock gating: coverage by level and unit, traced in the netlists
    rows = []
    for scope_name, level in (("top", top), ("quadrant", quadrant)):
        per_unit = defaultdict(lambda: [0, 0])
        for flop, gate in level.behind.items():
            unit = level.units.get(flop, "other")
            per_unit[unit][0] += 1
            per_unit[unit][1] += gate is not None
        flops = sum(count for count, _ in per_unit.values())
        gated = sum(gated for _, gated in per_unit.values())
        share = 100 * gated / flops if flops else 0.0
        coverage[scope_name] = (flops, gated, share)
        rows.append([scope_name, "all", flops, gated, f"{share:.1f}%", len(level.gates)])
        for unit in sorted(per_unit):
            count, gated_count = per_unit[unit]
            rows.append([scope_name, unit, count, gated_count, f"{100 * gated_count / count:.1f}%", ""])
        if args.coverage is not None:
            judge(f"coverage/{scope_name}", share >= args.coverage,
                  f"{gated} of {flops} register clock pins behind a gate ({share:.1f}%), at least {args.coverage:g}%")
    table("Clock-gating coverage: register clock pins with a gate between them and the clock port through buffers "
          "and inverters only", ["level", "unit", "registers", "behind a gate", "share", "gates"], rows)

    # registers left ungated, each with a listed reason
    if args.ungated:
        try:
            entries = read_ungated(args.ungated)
        except (OSError, ValueError) as error:
            entries = None
            judge("coverage/reasons", False, str(error))
        if entries is not None:
            rows = []
            lines = ["level\tregister\tpattern\tclock root"]
            for scope_name, level in (("top", top), ("quadrant", quadrant)):
                listed = [entry for entry in entries if entry[0] == scope_name]
                matched = defaultdict(int)
                unlisted = []
                for flop, gate in sorted(level.behind.items()):
                    if gate is not None:
                        continue
                    entry = next((entry for entry in listed if entry[2].fullmatch(flop)), None)
                    if entry is None:
                        unlisted.append(flop)
                    else:
                        matched[entry[1]] += 1
                    lines.append(f"{scope_name}\t{flop}\t{entry[1] if entry else '-'}\t{level.roots.get(flop) or 'not a port'}")
                unused = [entry[1] for entry in listed if not matched[entry[1]]]
                for _, pattern, _, reason in listed:
                    rows.append([scope_name, pattern, matched[pattern], reason])
                untraced = sum(1 for flop in level.behind if level.roots.get(flop) not in level.netlist.ports)
                problems = []
                if unlisted:
                    problems.append(f"{len(unlisted)} ungated registers without a reason (first {unlisted[0]})")
                if unused:
                    problems.append(f"{len(unused)} listed patterns match no ungated register (first {unused[0]})")
                judge(f"coverage/{scope_name}/reasons", not problems,
                      "; ".join(problems) if problems else
                      f"every ungated register has a reason, every listed pattern matches one "
                      f"({untraced} clock pins not traced to a port)")
            table(f"Registers left ungated, by listed pattern ({args.ungated.name}; each register in ungated.tsv)",
                  ["level", "pattern", "registers", "reason"], rows)
            if args.write:
                (args.write / "ungated.tsv").write_text("\n".join(lines) + "\n")

    def gate_group(name):
        return re.sub(r"\[\d+\]", "[*]", name).replace(".u_cell", "")

    def open_share(data, pin_prefix):
        # rising edges out of the gate over rising edges into it
        clock = data["pins"].get(f"{pin_prefix}/CLK", (None,))[0]
        gated_clock = data["pins"].get(f"{pin_prefix}/GCLK", (None,))[0]
        if clock is None or gated_clock is None or not clock:
            return None
        return gated_clock / clock

    def passed_share(data, level, scope, gate):
        # rising edges out of the gate over those at the clock port
        root = level.roots.get(gate)
        port = data["pins"].get(f"{scope}{root}", (None,))[0] if root in level.netlist.ports else None
        gated_clock = data["pins"].get(f"{scope}{gate}/GCLK", (None,))[0]
        if not port or gated_clock is None:
            return None
        return gated_clock / port

    def enable_share(data, pin_prefix):
        # time the enable is high over the window
        high_ns = data["pins"].get(f"{pin_prefix}/GATE", (None, None))[1]
        window_ns = float(data["header"].get("window_ns", 0))
        if high_ns is None or not window_ns:
            return None
        return high_ns / window_ns

    # every gate of every quadrant copy, one line each
    gate_lines = ["gate\tunit\tregisters\t" + "\t".join(points)]
    for level, scopes in ((top, [""]), (quadrant, [f"{name}/" for name in args.quadrants])):
        for scope in scopes:
            for gate in sorted(level.gates):
                registers = sum(1 for flop, behind in level.behind.items() if behind == gate)
                shares = [open_share(data, f"{scope}{gate}") for data in points.values()]
                gate_lines.append(f"{scope}{gate}\t{level.units.get(gate, 'other')}\t{registers}\t" +
                                  "\t".join("-" if share is None else f"{share:.6f}" for share in shares))
    if args.write:
        (args.write / "gates.tsv").write_text("\n".join(gate_lines) + "\n")

    open_rows = []
    for scope_name, level, scopes in (("top", top, [""]), ("quadrant", quadrant, [f"{name}/" for name in args.quadrants])):
        groups = defaultdict(list)
        for gate in level.gates:
            groups[level.units.get(gate, "other"), gate_group(gate)].append(gate)
        for (unit, group), members in sorted(groups.items()):
            registers = sum(1 for flop, gate in level.behind.items() if gate in members)
            row = [scope_name, unit, group, len(members), registers]
            for point, data in points.items():
                shares = [open_share(data, f"{scope}{gate}") for scope in scopes for gate in members]
                shares = [share for share in shares if share is not None]
                mean = 100 * sum(shares) / len(shares) if shares else None
                passed = [passed_share(data, level, scope, gate) for scope in scopes for gate in members]
                passed = [share for share in passed if share is not None]
                passed = 100 * sum(passed) / len(passed) if passed else None
                enables = [enable_share(data, f"{scope}{gate}") for scope in scopes for gate in members]
                enables = [share for share in enables if share is not None]
                enable = 100 * sum(enables) / len(enables) if enables else None
                row.append(" / ".join("-" if share is None else f"{share:.2f}%" for share in (mean, passed)) +
                           ("" if enable is None else f" ({enable:.2f}%)"))
                for kind, share in (("open", mean), ("passed", passed), ("enable", enable)):
                    if share is not None:
                        own_figures.append((point, scope_name, f"{kind}/{group}", share, "%"))
            open_rows.append(row)
    table("Share of clock edges that each group of gates passes, of those at its input and of those at the clock "
          "port, and in parentheses the share of the window in which its enable is high, by unit (mean over the "
          "group and, for the quadrant, over its four copies; every gate in gates.tsv)",
          ["level", "unit", "gates", "count", "registers", *points], open_rows)

    # registers that take every clock edge at idle
    if "idle" in points:
        data = points["idle"]
        rows = []
        lines = ["register\tunit\tclock pin toggles\tport toggles"]
        for scope_name, level, scopes in (("top", top, [""]), ("quadrant", quadrant, [f"{name}/" for name in args.quadrants])):
            per_unit = defaultdict(lambda: [0] * len(scopes))
            for flop in sorted(level.behind):
                root = level.roots.get(flop)
                for index, scope in enumerate(scopes):
                    toggles = data["pins"].get(f"{scope}{flop}/CLK", (0,))[0]
                    port = data["pins"].get(f"{scope}{root}", (None,))[0] if root else None
                    # a window may cut an edge at either end
                    if port and toggles >= port - 2:
                        per_unit[level.units.get(flop, "other")][index] += 1
                        lines.append(f"{scope}{flop}\t{level.units.get(flop, 'other')}\t{toggles}\t{port}")
            counts = [sum(values[index] for values in per_unit.values()) for index in range(len(scopes))]
            rows.append([scope_name, "all", " / ".join(str(count) for count in counts)])
            every_cycle[scope_name] = max(counts) if counts else 0
            for unit, values in sorted(per_unit.items()):
                rows.append([scope_name, unit, " / ".join(str(value) for value in values)])
        table("Registers that take a clock edge in every cycle at idle (quadrant: each of "
              f"{', '.join(args.quadrants)}; each register in every_cycle.tsv)", ["level", "unit", "registers"], rows)
        if args.write:
            (args.write / "every_cycle.tsv").write_text("\n".join(lines) + "\n")

    # registers clocked every cycle: how often their content changes
    rows = []
    for scope_name, level, scope in (("top", top, ""), ("quadrant", quadrant, args.quadrants[0] + "/")):
        per_unit = defaultdict(list)
        for flop, gate in level.behind.items():
            if gate is None and not flop.startswith("spare_"):
                per_unit[level.units.get(flop, "other")].append(flop)
        for unit, flops in sorted(per_unit.items()):
            row = [scope_name, unit, len(flops)]
            for point, data in points.items():
                cycles = float(data["header"].get("window_ns", 0)) / CLOCK_PERIOD_NS
                changes = [data["pins"].get(f"{scope}{flop}/Q", (0,))[0] for flop in flops]
                changing = sum(1 for value in changes if value)
                row.append(f"{100 * sum(changes) / len(flops) / cycles:.3f}% ({changing})" if cycles else "-")
            rows.append(row)
    table("Registers clocked in every cycle: share of cycles in which one changes (mean), and how many change at all",
          ["level", "unit", "registers", *points], rows)

    # energy per tick and per entry
    needed = {"idle", "tick_rate", "sparse_low", "sparse_high"}
    if needed <= set(summaries):
        def window_s(point):
            return float(points[point]["header"]["window_ns"]) * 1e-9

        def rate(point, figure):
            return points[point]["figures"].get(figure, 0) / window_s(point)

        def tick_rate(point):
            return float(points[point]["header"]["window_ticks"]) / window_s(point)

        # A register's clock-pin power depends on the values that it holds,
        # which differ from window to window by more than the sparse
        # traffic draws, so the model is fitted to the power without the
        # registers' clock pins and that part is taken as it is at idle.
        def active(point):
            sums = summaries[point]
            return total(sums) - sum(sums[scope, "category", "register clock pins"] for scope in ["top"] + args.quadrants)

        clock_pins = total(summaries["idle"]) - active("idle")
        idle_active = active("idle")
        tick_energy = (active("tick_rate") - idle_active) / (tick_rate("tick_rate") - tick_rate("idle"))
        high_rate = rate("sparse_high", "events_in_window")
        entry_energy = (active("sparse_high") - idle_active) / (high_rate - rate("idle", "events_in_window"))
        still_power = idle_active - tick_energy * tick_rate("idle")
        low_rate = rate("sparse_low", "events_in_window")
        model = still_power + tick_energy * tick_rate("sparse_low") + entry_energy * low_rate
        simulated = active("sparse_low")
        model_increment = model - idle_active
        simulated_increment = simulated - idle_active
        spread = [total(summaries[point]) - active(point) for point in ("idle", "tick_rate", "sparse_low", "sparse_high")]
        rows = [["registers' clock pins at idle (taken as constant)", f"{mw(clock_pins)} mW"],
                ["the same over the four points, lowest to highest", f"{mw(min(spread))} to {mw(max(spread))} mW"],
                ["the rest, clocked, no tick, no entry (P0)", f"{mw(still_power)} mW"],
                ["energy per tick (E_tick)", f"{tick_energy * 1e9:.3f} nJ"],
                ["energy per entry delivered (E_entry)", f"{entry_energy * 1e12:.1f} pJ"],
                ["sparse_low: entries delivered per second", f"{low_rate:.4g}"],
                ["sparse_low: model, without the clock pins", f"{mw(model)} mW"],
                ["sparse_low: simulated window, without the clock pins", f"{mw(simulated)} mW"],
                ["sparse_low: increment over idle, model / simulated", f"{uw(model_increment)} / {uw(simulated_increment)} uW"],
                ["sparse_low: whole block, model / simulated",
                 f"{mw(model + clock_pins)} / {mw(total(summaries['sparse_low']))} mW"]]
        model_figures.extend([
            ("-", "block", "model/clock pins at idle", clock_pins * 1e3, "mW"),
            ("-", "block", "model/P0", still_power * 1e3, "mW"),
            ("-", "block", "model/E_tick", tick_energy * 1e9, "nJ"),
            ("-", "block", "model/E_entry", entry_energy * 1e12, "pJ"),
            ("-", "block", "model/sparse_low increment, model", model_increment * 1e6, "uW"),
            ("-", "block", "model/sparse_low increment, simulated", simulated_increment * 1e6, "uW"),
            ("-", "block", "model/sparse_low total, model", (model + clock_pins) * 1e3, "mW"),
        ])
        table("Power model P = P_clock_pins + P0 + E_tick f_tick + E_entry r (typical corner, whole block)",
              ["term", "value"], rows)
        judge("model/sparse_low/total", abs(model + clock_pins - total(summaries["sparse_low"])) <= 0.01 * total(summaries["sparse_low"]),
              f"model {mw(model + clock_pins)} mW against {mw(total(summaries['sparse_low']))} mW simulated, limit 1%")
        judge("model/sparse_low/increment", abs(model_increment - simulated_increment) <= 0.2 * abs(simulated_increment),
              f"increment over idle without the clock pins {uw(model_increment)} uW modelled against "
              f"{uw(simulated_increment)} uW, limit 20%")

    # against the sign-off
    if args.reference and args.reference in summaries and args.signoff:
        reference = {}
        try:
            with open(args.signoff) as handle:
                for row in csv.DictReader(handle):
                    if row["figure"] == "power_mw":
                        reference[row["name"]] = float(row["value"])
        except (OSError, KeyError, ValueError) as error:
            judge("signoff", False, f"{args.signoff}: {error}")
        sums = summaries[args.reference]
        rows = [["top with its quadrants", mw(total(sums)), f"{reference.get('spike_router', 0):.3f}"],
                ["quadrant (mean of the four)", mw(quadrant_mean(sums, "total")), f"{reference.get('quadrant', 0):.3f}"]]
        if "full_rate" in summaries:
            rows.append(["full-rate window, top with its quadrants", mw(total(summaries["full_rate"])),
                         f"{reference.get('spike_router', 0):.3f}"])
        table("Whole workload run against the sign-off's power item (mW)", ["figure", "this analysis", "sign-off"], rows)
        for name, mine, theirs in (("spike_router", total(sums), reference.get("spike_router")),
                                   ("quadrant", quadrant_mean(sums, "total"), reference.get("quadrant"))):
            if theirs is None:
                judge(f"signoff/{name}", False, f"{args.signoff} has no power_mw of {name}")
            else:
                judge(f"signoff/{name}", abs(mine * 1e3 - theirs) <= 0.05 * theirs,
                      f"{mine * 1e3:.3f} mW over the whole run against {theirs:.3f} mW, limit 5%")

    # recovery list: each item's saving at each point, from the measurements
    clock_cap = None
    if args.liberty:
        spare_cell = next((cell for name, (cell, _) in sorted(top.netlist.cells.items())
                           if name.startswith("spare_") and is_flop(cell)), "sg13g2_sdfrbpq_2")
        match = re.search(r"cell \(" + spare_cell + r"\).*?pin \(CLK\)\s*\{[^}]*?capacitance\s*:\s*([0-9.eE+-]+)",
                          args.liberty.read_text(), re.S)
        clock_cap = float(match.group(1)) * 1e-12 if match else None
        judge("liberty", clock_cap is not None, f"clock pin of the spare flop: {clock_cap} F")

    def per_instance(point):
        data = points[point]
        typ, still = data["corners"]["typ"], data["still"]
        cycles = float(data["header"]["window_ns"]) / CLOCK_PERIOD_NS
        window_s = float(data["header"]["window_ns"]) * 1e-9
        return data, typ, still, cycles, window_s

    savings = defaultdict(dict)
    gating_detail = defaultdict(dict)
    gating_clock = defaultdict(dict)
    for point in summaries:
        data, typ, still, cycles, window_s = per_instance(point)
        if still is None:
            continue
        quiet_bus = data["pins"].get("dma_eastbound_in[0]", (0,))[0] == 0
        word_clock = defaultdict(float)
        word_count = defaultdict(int)
        word_share = defaultdict(float)
        spare_power = 0.0
        sram_saving = 0.0
        dma_power = 0.0
        gate_power = []
        tree_power = {instance: values[1] + values[2] for instance, values in typ.items()}
        for instance, (cell, internal, switching, leakage) in typ.items():
            level, scope, local = locate(instance)
            prefix = "" if scope == "top" else scope + "/"
            unit = level.units.get(local, "other")
            dynamic = internal + switching
            if local in level.gates:
                gate_power.append(dynamic)
            if is_flop(cell) and local.startswith("spare_"):
                toggles = data["pins"].get(f"{prefix}{local}/CLK", (0,))[0]
                spare_power += dynamic + (clock_cap or 0) * SUPPLY_V ** 2 * toggles / 2 / window_s
            elif is_flop(cell) and level.behind.get(local) is None and unit != "DMA pass-through":
                clock_part = dynamic - (still[instance][1] + still[instance][2])
                tree_part = sum(tree_power[prefix + cell_name] / level.sinks_below[cell_name]
                                for cell_name in level.above.get(local, []))
                group = (scope, unit, re.sub(r"\[\d+\]", "", local.split("$")[0]))
                word_clock[group] += clock_part + tree_part
                word_count[group] += 1
                word_share[group] = max(word_share[group], data["pins"].get(f"{prefix}{local}/Q", (0,))[0] / cycles)
            if is_macro(cell) and "idle" in points:
                # a cycle without access costs what a cycle of the idle point costs
                men = data["pins"].get(f"{prefix}{local}/A_MEN", (0, 0.0))[1] / float(data["header"]["window_ns"])
                idle_values = points["idle"]["corners"]["typ"][instance]
                sram_saving += (idle_values[1] + idle_values[2]) * (1 - min(1.0, men))
            if unit == "DMA pass-through" and quiet_bus:
                dma_power += dynamic
        gate_mean = sum(gate_power) / len(gate_power) if gate_power else 0.0
        # one gate a register word of four bits or more, open in the cycles
        # in which its busiest bit changes
        always = 0.0
        for group, clock_power in word_clock.items():
            scope, unit, _ = group
            level_name = "top" if scope == "top" else "quadrants"
            gating_clock[level_name, unit][point] = gating_clock[level_name, unit].get(point, 0.0) + clock_power
            if word_count[group] < 4 or unit in ("spares", "other", "ports", "decap and diodes"):
                continue
            saving = max(0.0, clock_power * (1 - min(1.0, word_share[group])) - gate_mean)
            always += saving
            gating_detail[level_name, unit][point] = gating_detail[level_name, unit].get(point, 0.0) + saving
        savings["registers clocked in every cycle"][point] = always
        savings["SRAM clocks while not selected"][point] = sram_saving
        savings["DMA pass-through clock while the bus is quiet"][point] = dma_power
        savings["spare flops on the clock tree"][point] = spare_power
        savings["decap leakage"][point] = sum(summaries[point][scope, "leakage", "decap"] for scope in ["top"] + args.quadrants)

    # hold buffers that exceed the flow's margin of 0.1 ns
    hold_removable = {}
    for path in args.hold or []:
        try:
            lines = path.read_text().splitlines()
            if not lines or not lines[-1].startswith("end buffers"):
                raise ValueError("the report stops before its end")
            removable = 0.0
            endpoints = 0
            for line in lines[1:]:
                fields = line.split("\t")
                if line.startswith("begin buffers"):
                    break
                slack, buffer_delay, count = float(fields[7]), float(fields[6]), int(fields[8])
                endpoints += 1
                if buffer_delay > 0:
                    removable += count * min(1.0, max(0.0, slack - 0.1) / buffer_delay)
            total_buffers = int(lines[-1].split()[-1])
            level_name = "quadrant" if "quadrant" in path.name else "top"
            hold_removable[level_name] = (min(removable, total_buffers), total_buffers, endpoints)
            judge(f"hold/{level_name}", True, f"{total_buffers} hold buffers, {endpoints} endpoints served, "
                  f"about {min(removable, total_buffers):.0f} beyond the flow's margin of 0.1 ns")
        except (OSError, ValueError, IndexError) as error:
            judge(f"hold/{path.name}", False, f"{path}: {error}")
    for point in summaries:
        sums = summaries[point]
        saving = 0.0
        for level_name, (removable, count, _) in hold_removable.items():
            scopes = ["top"] if level_name == "top" else args.quadrants
            power = sum(sums[scope, "hold buffers"] for scope in scopes)
            saving += power * removable / count if count else 0.0
        savings["hold buffers beyond the margin"][point] = saving

    # the same netlists with the larger cells at drive 1
    if args.what_if:
        for point in [point for point in args.points if point in summaries]:
            try:
                changed = read_instances(args.what_if / point / "instances.tsv")
                missing = (args.what_if / point / "missing.txt").read_text().split()
                if missing:
                    raise ValueError(f"{len(missing)} pins without activity (first {missing[0]})")
                savings["larger cells with slack to spare at drive 1"][point] = \
                    total(summaries[point]) - sum(sum(values[1:]) for values in changed.values())
            except (OSError, ValueError) as error:
                judge(f"what-if/downsize/{point}", False, str(error))
    if args.slack:
        rows = args.slack.read_text().splitlines()
        candidates = sum(1 for row in rows[:-1] if float(row.split("\t")[2]) >= args.size_slack)
        print(f"Sizing: {candidates} of {len(rows) - 1} cells above drive 1 with at least {args.size_slack} ns of setup "
              f"slack at the slow corner (clock network and hold buffers keep their size)\n")

    rows = []
    for (level_name, unit), values in sorted(gating_detail.items()):
        rows.append([f"{level_name}, {unit}"] + [f"{uw(gating_clock[level_name, unit].get(point, 0.0))} / "
                                                 f"{uw(values.get(point, 0.0))}" for point in summaries])
    table("Registers clocked in every cycle: their clock pins with their share of the tree, and the saving with a "
          "gate on each register word of four bits or more that opens when its busiest bit changes "
          "(uW, the four quadrants together)",
          ["registers", *summaries], rows)

    shown = [point for point in args.points if point in summaries]
    rows = []
    for item, values in savings.items():
        rows.append([item] + [uw(values.get(point, 0.0)) for point in shown])
    table("Recovery: estimated saving of each item at each point, whole block, typical corner (uW)",
          ["item", *shown], rows)
    for level_name, (removable, count, endpoints) in hold_removable.items():
        print(f"hold buffers, {level_name}: {count} in the layout, {endpoints} endpoints, about {removable:.0f} removable\n")

    # targets of the release, whole block at the typical corner
    for target in args.targets:
        point, _, bound = target.partition("=")
        if point not in summaries:
            judge(f"target/{point}", False, "the point has no power")
            continue
        value = total(summaries[point]) * 1e3
        judge(f"target/{point}", value <= float(bound), f"{value:.3f} mW, at most {float(bound):g} mW")

    # this run's figures, for a later run to compare against
    for point, sums in summaries.items():
        for level_name, pick in (("block", lambda key: total(sums, key)), ("top", lambda key: sums["top", key]),
                                 ("quadrant", lambda key: quadrant_mean(sums, key))):
            own_figures.append((point, level_name, "total", pick("total") * 1e3, "mW"))
            own_figures.append((point, level_name, "leakage", pick("leakage") * 1e3, "mW"))
            own_figures.append((point, level_name, "hold buffers", pick("hold buffers") * 1e3, "mW"))
        for level_name, pick in (("block", lambda *key: sums[("top",) + key] + sum(sums[(scope,) + key] for scope in args.quadrants)),
                                 ("top", lambda *key: sums[("top",) + key]), ("quadrant", lambda *key: quadrant_mean(sums, *key))):
            for category in CATEGORIES:
                own_figures.append((point, level_name, f"category/{category}", pick("category", category) * 1e3, "mW"))
            for kind in ("behind a gate", "clocked always"):
                own_figures.append((point, level_name, f"clock pins/{kind}", pick("clock pins", kind) * 1e3, "mW"))
        for scope in args.quadrants:
            own_figures.append((point, scope, "total", sums[scope, "total"] * 1e3, "mW"))
        for level_name, pick, scopes in (("top", lambda *key: sums[("top",) + key], ["top"]),
                                         ("quadrant", lambda *key: quadrant_mean(sums, *key), args.quadrants)):
            names = NAMED_UNITS[level_name]
            units = sorted({key[2] for key in sums if len(key) == 3 and key[1] == "unit" and key[0] in scopes})
            for unit in units:
                own_figures.append((point, level_name, f"unit/{unit}", pick("unit", unit) * 1e3, "mW"))
            rest = pick("total") - sum(pick("unit", name) for name in names)
            own_figures.append((point, level_name, "unit/rest", rest * 1e3, "mW"))
    if "idle" in points:
        for corner in args.corners:
            if corner not in points["idle"]["corners"]:
                continue
            sums = breakdown("idle", corner)
            for level_name, scopes in (("top", ["top"]), ("quadrant", args.quadrants[:1])):
                for leakage_class in LEAKAGE_CLASSES:
                    own_figures.append(("idle", level_name, f"leakage/{corner}/{leakage_class}",
                                        sum(sums[scope, "leakage", leakage_class] for scope in scopes) * 1e6, "uW"))
                own_figures.append(("idle", level_name, f"leakage/{corner}",
                                    sum(sums[scope, "leakage"] for scope in scopes) * 1e6, "uW"))
    for scope_name, (flops, gated, share) in coverage.items():
        own_figures.append(("-", scope_name, "coverage", share, "%"))
        own_figures.append(("-", scope_name, "registers", flops, "count"))
        own_figures.append(("-", scope_name, "behind a gate", gated, "count"))
    for scope_name, count in every_cycle.items():
        own_figures.append(("idle", scope_name, "registers clocked in every cycle", count, "count"))
    for item, values in savings.items():
        for point, value in values.items():
            own_figures.append((point, "block", f"recovery/{item}", value * 1e6, "uW"))
    own_figures.extend(model_figures)
    if args.write:
        lines = ["# written by scripts/power.py (make power)", "source\tpoint\tlevel\tfigure\tvalue\tunit"]
        lines += [f"{args.label}\t{point}\t{level}\t{figure}\t{value:.6g}\t{unit}"
                  for point, level, figure, value, unit in own_figures]
        (args.write / "figures.tsv").write_text("\n".join(lines) + "\n")

    # each point against the earlier runs' figures
    if args.compare:
        earlier = []
        for path in args.compare:
            try:
                earlier.append(read_figures(path))
            except (OSError, ValueError) as error:
                judge(f"compare/{path.name}", False, str(error))
        mine = {(point, level, figure): (value, unit) for point, level, figure, value, unit in own_figures}
        labels = [label for label, _ in earlier]
        for point in list(summaries) + ["-"]:
            keys = []
            for key in list(mine) + [key for _, figures in earlier for key in figures]:
                if key[0] == point and key not in keys and not key[2].startswith(("open/", "passed/", "enable/")):
                    keys.append(key)
            if not keys:
                continue
            rows = []
            for key in sorted(keys, key=lambda key: (LEVEL_ORDER.get(key[1], 9), figure_order(key[2]), key)):
                values = [figures.get(key) for _, figures in earlier] + [mine.get(key)]
                unit = next(value[1] for value in values if value)
                first = next((value[0] for value in values[:-1] if value), None)
                change = "-" if first is None or values[-1] is None else f"{values[-1][0] - first:+.3f}"
                rows.append([key[1], key[2], unit] + ["-" if value is None else f"{value[0]:.3f}" for value in values] + [change])
            title = ("Figures without a point" if point == "-" else f"Point {point}")
            table(f"{title}: against {', '.join(labels)} (typical corner unless the figure names one; change against "
                  f"the first that has the figure)", ["level", "figure", "unit", *labels, args.label, "change"], rows)

    # listed misses stay visible with their figures without failing the run
    listed = {}
    if args.misses:
        try:
            for line in args.misses.read_text().splitlines():
                if line.strip() and not line.startswith("#"):
                    name, _, reason = line.partition(" ")
                    if not reason.strip():
                        raise ValueError(f"{args.misses}: {name} has no reason")
                    listed[name] = reason.strip()
        except (OSError, ValueError) as error:
            judge("misses", False, str(error))
    names = {name for name, _, _ in results}
    for name in listed:
        if name not in names:
            judge(f"misses/{name}", False, "listed as a miss, but no such item ran")
    failed = 0
    for name, passed, text in results:
        if name in listed and passed:
            print(f"FAIL {name}: {text} (listed as a miss, but passes: take it off the list)")
            failed += 1
        elif name in listed:
            print(f"MISS {name}: {text} (listed: {listed[name]})")
        else:
            failed += not passed
            print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    missed = sum(1 for name, passed, _ in results if name in listed and not passed)
    print(f"{len(results) - failed - missed} of {len(results)} items pass, {missed} listed misses, {failed} fail")
    return 1 if failed else 0

if __name__ == "__main__":
    sys.exit(main())
