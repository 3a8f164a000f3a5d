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
    return bool(re.match(r"sg13g2_s?dfr", cell))


def is_gate(cell):
    return cell.startswith("sg13g2_slgcp")


def is_macro(cell):
    return cell.startswith("RM_IHPSG13")


def is_buffer(cell):
    return bool(re.match(r"sg13g2_(buf|inv)_\d+$", cell))


def clock_network(netlist):
    tree, gates, behind, above = set(), set(), {}, {}
    sinks = []
    for name, (cell, pins) in netlist.cells.items():
        for pin in ("CLK", "A_CLK", "clk"):
            if pin in pins and (is_flop(cell) or is_gate(cell) or is_macro(cell) or cell == "quadrant"):
                sinks.append((name, pins[pin]))
    seen = {}

    def walk(net):
        if net in seen:
            return seen[net]
        seen[net] = (None, [])
        driver = netlist.drivers.get(net)
        result = (None, [])
        if driver:
            name, _ = driver
            cell, pins = netlist.cells[name]
            if is_gate(cell):
                gates.add(name)
                result = (name, walk(pins["CLK"])[1])
            elif is_buffer(cell):
                tree.add(name)
                gate, cells = walk(pins["A"])
                result = (gate, [name] + cells)
        seen[net] = result
        return result

    for name, net in sinks:
        gate, cells = walk(net)
        if is_flop(netlist.cells[name][0]):
            behind[name] = gate
        if not is_gate(netlist.cells[name][0]):
            above[name] = cells
    return tree, gates, behind, above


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
        self.tree, self.gates, self.behind, self.above = clock_network(netlist)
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
    parser.add_argument("--changes", nargs="*")
    parser.add_argument("--hold", type=Path, nargs="*")
    parser.add_argument("--slack", type=Path)
    parser.add_argument("--size-slack", type=float, default=1.0)
    parser.add_argument("--liberty", type=Path)
    args = parser.parse_args()

    results = []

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
            if local.startswith("eco_and_"):
                sums[scope, "eco splits"] += dynamic + leakage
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

    # clock gating
    rows = []
    for scope_name, level in (("top", top), ("quadrant", quadrant)):
        per_unit = defaultdict(lambda: [0, 0])
        for flop, gate in level.behind.items():
            unit = level.units.get(flop, "other")
            per_unit[unit][0] += 1
            per_unit[unit][1] += gate is not None
        flops = sum(count for count, _ in per_unit.values())
        gated = sum(gated for _, gated in per_unit.values())
        rows.append([scope_name, "all", flops, gated, f"{100 * gated / flops:.1f}%", len(level.gates)])
        for unit in sorted(per_unit):
            count, gated_count = per_unit[unit]
            rows.append([scope_name, unit, count, gated_count, f"{100 * gated_count / count:.1f}%", ""])
    table("Clock-gating coverage: register clock pins behind a gate", ["level", "unit", "registers", "behind a gate",
                                                                       "share", "gates"], rows)

    def gate_group(name):
        return re.sub(r"\[\d+\]", "[*]", name)

    # every gate of every quadrant copy, one line each
    gate_lines = ["gate\tregisters\t" + "\t".join(points)]
    for level, scopes in ((top, [""]), (quadrant, [f"{name}/" for name in args.quadrants])):
        for scope in scopes:
            for gate in sorted(level.gates):
                registers = sum(1 for flop, behind in level.behind.items() if behind == gate)
                shares = []
                for point, data in points.items():
                    cycles = float(data["header"].get("window_ns", 0)) / CLOCK_PERIOD_NS
                    toggles = data["pins"].get(f"{scope}{gate}/GCLK", (None,))[0]
                    shares.append("-" if toggles is None or not cycles else f"{toggles / 2 / cycles:.6f}")
                gate_lines.append(f"{scope}{gate}\t{registers}\t" + "\t".join(shares))
    (args.folder / "gates.tsv").write_text("\n".join(gate_lines) + "\n")

    open_rows = []
    for scope_name, level, scope in (("top", top, ""), ("quadrant", quadrant, args.quadrants[0] + "/")):
        groups = defaultdict(list)
        for gate in level.gates:
            groups[gate_group(gate)].append(gate)
        for group, members in sorted(groups.items()):
            registers = sum(1 for flop, gate in level.behind.items() if gate in members)
            row = [scope_name, group.replace(".u_cell", ""), len(members), registers]
            for point, data in points.items():
                cycles = float(data["header"].get("window_ns", 0)) / CLOCK_PERIOD_NS
                shares = []
                for gate in members:
                    toggles = data["pins"].get(f"{scope}{gate}/GCLK", (None,))[0]
                    if toggles is not None and cycles:
                        shares.append(toggles / 2 / cycles)
                row.append(f"{100 * sum(shares) / len(shares):.2f}%" if shares else "-")
            open_rows.append(row)
    table(f"Share of cycles each group of gates is open (mean over the group; quadrant {args.quadrants[0]}; "
          f"every gate in {args.folder / 'gates.tsv'})",
          ["level", "gates", "count", "registers", *points], open_rows)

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
        rows = [["fixed top with its quadrants", mw(total(sums)), f"{reference.get('spike_router_fix', 0):.3f}"],
                ["quadrant after the ECO (mean)", mw(quadrant_mean(sums, "total")), f"{reference.get('quadrant_eco', 0):.3f}"]]
        if "full_rate" in summaries:
            rows.append(["full-rate window, fixed top", mw(total(summaries["full_rate"])), "-"])
        table("Whole workload run against the sign-off's power item (mW)", ["figure", "this analysis", "sign-off"], rows)
        for name, mine, theirs in (("spike_router_fix", total(sums), reference.get("spike_router_fix")),
                                   ("quadrant_eco", quadrant_mean(sums, "total"), reference.get("quadrant_eco"))):
            if theirs:
                judge(f"signoff/{name}", abs(mine * 1e3 - theirs) <= 0.05 * theirs,
                      f"{mine * 1e3:.3f} mW over the whole run against {theirs:.3f} mW, limit 5%")

    # recovery list: each item's saving at each point, from the measurements
    clock_cap = None
    if args.liberty:
        match = re.search(r"cell \(sg13g2_sdfrbpq_2\).*?pin \(CLK\)\s*\{[^}]*?capacitance\s*:\s*([0-9.eE+-]+)",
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

    # the netlists changed as proposed
    labels = {"flops": "the ECO's drive-2 flops at drive 1", "splits": "the ECO's AOI22 splits joined",
              "downsize": "larger cells with slack to spare at drive 1"}
    for change in args.changes or []:
        for point in [point for point in args.points if point in summaries]:
            path = args.what_if / change / point / "instances.tsv"
            try:
                changed = read_instances(path)
                missing = (args.what_if / change / point / "missing.txt").read_text().split()
                if missing:
                    raise ValueError(f"{len(missing)} pins without activity (first {missing[0]})")
                savings[labels[change]][point] = total(summaries[point]) - sum(sum(values[1:]) for values in changed.values())
            except (OSError, ValueError) as error:
                judge(f"what-if/{change}/{point}", False, str(error))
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

    failed = 0
    for name, passed, text in results:
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    print(f"{len(results) - failed} of {len(results)} items pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
