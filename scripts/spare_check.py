#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import defaultdict

KINDS = {
    "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1", "inv_a": "sg13g2_inv_1", "inv_b": "sg13g2_inv_1",
    "buf": "sg13g2_buf_1", "and2": "sg13g2_and2_1", "or2": "sg13g2_or2_1", "mux2": "sg13g2_mux2_1",
    "xor2": "sg13g2_xor2_1", "a21oi": "sg13g2_a21oi_1", "o21ai": "sg13g2_o21ai_1", "flop": "sg13g2_sdfrbpq_2",
    "tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi", "diode": "sg13g2_antennanp",
}
TIES = {"tielo": ("L_LO", "low"), "tiehi": ("L_HI", "high")}
SPARE = re.compile(r"spare_(\d\d)_(\d\d)_(\w+)$")
# the spare flops' clock branch: its gate, the flop that holds its enable at
# 0, and that flop's ties
BRANCH_GATE = "spare_clock_gate"
BRANCH_CELLS = {BRANCH_GATE: "sg13g2_slgcp_1", "spare_clock_enable_reg": "sg13g2_sdfrbpq_2",
                "spare_clock_enable_tie": "sg13g2_tielo", "spare_clock_enable_high_tie": "sg13g2_tiehi"}
PORT = "PIN"
BUFFER = {"A": "INPUT", "X": "OUTPUT"}
INVERTER = {"A": "INPUT", "Y": "OUTPUT"}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--macros", nargs="+", required=True)
parser.add_argument("--clock", required=True, help="the port that clocks the spare flops")
parser.add_argument("--scan-enable", required=True)
parser.add_argument("--limit", type=float, required=True, help="farthest logic cell to a spare of each kind, um")
parser.add_argument("--share", type=float, default=3.0, help="spare area over the cell area, percent")
parser.add_argument("--used", help="spares taken by a fix, one instance name a line")
parser.add_argument("--reference-def", help="the layout that the used spares were taken from")
parser.add_argument("--strip-rows", nargs="*", default=[], help="group rows of the port strips' smaller groups")
parser.add_argument("--strip-kinds", nargs="*", default=[], help="the kinds that those groups hold")
args = parser.parse_args()
failures = 0


def report(ok, item, detail):
    global failures
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}", flush=True)


def stop(item, detail):
    report(False, item, detail)
    print("the check stopped")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        stop("read", f"{path}: {error.strerror}")


def listing(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# cell sizes, classes and signal pin directions
cells = {}
for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", read(args.lef), re.M | re.S):
    body = match.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    kind = re.search(r"^\s*CLASS ([\w ]+?) ;", body, re.M)
    if size is None or kind is None:
        stop("lef", f"{match.group(1)} has no SIZE or CLASS")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin.group(2))
        if direction and not re.search(r"USE (POWER|GROUND)", pin.group(2)):
            pins[pin.group(1)] = direction.group(1)
    cells[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1), pins)
missing = {master for master in KINDS.values() if master not in cells}
if missing:
    stop("lef", f"no {listing(missing)} in {args.lef}")


def read_def(path):
    text = read(path)
    scale = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if scale is None or section is None:
        stop("def", f"{path}: no UNITS or COMPONENTS section")
    scale = int(scale.group(1))
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)([^;]*);", section.group(2), re.M):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        place = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None
        components[match.group(1).replace("\\", "")] = (match.group(2), place)
    if len(components) != int(section.group(1)):
        stop("def", f"{path}: {len(components)} components read of {section.group(1)}")

    # the connections of a net stand before its first property
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if section is None:
        stop("def", f"{path}: no NETS section")
    nets = {}
    pins = None
    for line in section.group(2).splitlines():
        words = line.split()
        if words[:1] == ["-"]:
            pins = nets.setdefault(words[1].replace("\\", ""), [])
            words = words[2:]
        if pins is None:
            continue
        end = next((index for index, word in enumerate(words) if word in ("+", ";")), None)
        connections = " ".join(words[:end])
        pairs = re.findall(r"\( (\S+) (\S+) \)", connections)
        if re.sub(r"\( \S+ \S+ \)", "", connections).strip():
            stop("def", f"{path}: connections not read: {line.strip()[:80]}")
        pins += [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in pairs]
        if end is not None:
            pins = None
    if len(nets) != int(section.group(1)):
        stop("def", f"{path}: {len(nets)} nets read of {section.group(1)}")
    return components, nets


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", read(path))
    # statements end at a semicolon outside an escaped name
    statements = [match.group(0) for match in re.finditer(r"(?:\\\S+\s|[^;\\])*;", text)]
    rest = text[sum(len(statement) for statement in statements):] if statements else text
    if "".join(statements) + rest != text or rest.split() != ["endmodule"]:
        stop("netlist", f"{path}: not one flat module")
    instances = {}
    nets = defaultdict(list)
    signal = r"(?:\\\S+\s|[\w\[\]'.$]+)"
    for statement in statements:
        head = statement.split(None, 1)[0]
        if head in ("module", "input", "output", "inout"):
            if head != "module":
                for port in re.findall(r"(\w+)\s*[,;]", statement):
                    width = re.search(r"\[(\d+):(\d+)\]", statement)
                    bits = range(min(map(int, width.groups())), max(map(int, width.groups())) + 1) if width else [None]
                    for bit in bits:
                        name = port if bit is None else f"{port}[{bit}]"
                        nets[name].append((PORT, name))
            continue
        if head == "wire":
            continue
        if head == "assign":
            sides = re.fullmatch(rf"\s*assign\s+({signal})\s*=\s*({signal})\s*;", statement)
            if sides is None:
                stop("netlist", f"{path}: assignment not read: {statement.strip()[:80]}")
            for side in sides.groups():
                nets[side.strip().lstrip("\\")].append(("assign", side.strip()))
            continue
        match = re.fullmatch(r"\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*;", statement, re.S)
        if match is None:
            stop("netlist", f"{path}: statement not read: {statement.strip()[:80]}")
        name = match.group(2).strip().lstrip("\\")
        pins = {}
        body = match.group(3)
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + signal + r")?\s*\)\s*(,|$)", body):
            value = (pin.group(2) or "").strip()
            parts = re.findall(signal, value[1:-1]) if value.startswith("{") else [value] if value else []
            for index, part in enumerate(parts):
                part = part.strip()
                if re.fullmatch(r"\d+'[bhd][\da-fA-FxXzZ]+", part):
                    continue
                pin_name = pin.group(1) if len(parts) == 1 and not value.startswith("{") else \
                    f"{pin.group(1)}[{len(parts) - 1 - index}]"
                pins[pin_name] = part.lstrip("\\")
                nets[part.lstrip("\\")].append((name, pin_name))
        unread = re.sub(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + signal + r")?\s*\)\s*(,|$)", "", body)
        if unread.strip():
            stop("netlist", f"{path}: connections of {name} not read")
        instances[name] = (match.group(1), pins)
    return instances, nets


components, def_nets = read_def(args.def_file)
report(True, "database", f"{len(components)} components and {len(def_nets)} nets read")
instances, netlist_nets = read_netlist(args.netlist)
report(True, "netlist", f"{len(instances)} instances and {len(netlist_nets)} nets read")

# spares by group and kind, from the layout
spares = {}
groups = defaultdict(dict)
strays = []
for name, (master, place) in components.items():
    match = SPARE.match(name)
    if match and match.group(3) in KINDS:
        spares[name] = match.group(3)
        groups[match.group(1), match.group(2)][match.group(3)] = name
    elif name.startswith("spare_") and BRANCH_CELLS.get(name) != master:
        strays.append(name)
report(spares and not strays, "names", f"{len(spares)} spares in {len(groups)} groups"
       + (f", {len(strays)} names not read ({listing(strays)})" if strays else ""))

used = set()
if args.used:
    used = {line.split("#")[0].strip() for line in read(args.used).splitlines()} - {""}
    if args.reference_def is None:
        stop("used", "no reference layout to find the used spares' places in")

for kind, master in KINDS.items():
    names = [name for name, spare in spares.items() if spare == kind]
    wrong = [name for name in names if components[name][0] != master]
    taken = [name for name in names if name in used]
    report(len(names) > 0 and not wrong, f"spares_{kind}", f"{len(names)} {master}"
           + (f", {len(taken)} used" if taken else "")
           + (f", {len(wrong)} of another cell ({listing(wrong)})" if wrong else ""))

columns = sorted({column for column, _ in groups})
rows = sorted({row for _, row in groups})
strip_kinds = set(args.strip_kinds)
if set(args.strip_kinds) - set(KINDS):
    stop("groups", f"unknown strip kinds {listing(sorted(strip_kinds - set(KINDS)))}")


def expected_kinds(row):
    return strip_kinds if row in args.strip_rows else set(KINDS)


short = [f"spare_{column}_{row} without {', '.join(sorted(expected_kinds(row) - set(kinds)))}"
         + (f", with {', '.join(sorted(set(kinds) - expected_kinds(row)))}" if set(kinds) - expected_kinds(row) else "")
         for (column, row), kinds in sorted(groups.items()) if set(kinds) != expected_kinds(row)]
strip_groups = [group for group in groups if group[1] in args.strip_rows]
report(groups and not short, "groups", f"{len(groups)} groups on {len(columns)} columns and {len(rows)} rows"
       + (f", {len(strip_groups)} of them in the port strips with {len(strip_kinds)} kinds" if strip_groups else "")
       + (f", {len(short)} incomplete ({listing(short, 2)})" if short else ", each with its kinds" if groups else ""))


def area(master):
    width, height = cells[master][:2]
    return width * height


# spare area against the standard cells, fill and decap left out
unknown = {master for master, _ in components.values() if master not in cells and master not in args.macros}
if unknown:
    stop("masters", f"no size for {listing(unknown)}")
standard = [master for master, _ in components.values()
            if master in cells and master not in args.macros and cells[master][2] != "CORE SPACER"]
total = sum(area(master) for master in standard)
spare_area = sum(area(components[name][0]) for name in spares)
share = 100.0 * spare_area / total if total else float("inf")
report(share <= args.share, "area", f"{share:.2f}% ({spare_area:.1f} of {total:.1f} um2 of cells, "
       f"fill and decap left out; limit {args.share:g}%)")


def connections(source):
    if source == "netlist":
        return {name: pins for name, (_, pins) in instances.items()}, netlist_nets
    pins_of = defaultdict(dict)
    for net, pins in def_nets.items():
        for inst, pin in pins:
            if inst != PORT:
                pins_of[inst][pin] = net
    return pins_of, def_nets


def master_of(source, name):
    return (instances if source == "netlist" else components).get(name, (None,))[0]


def direction(source, inst, pin):
    master = master_of(source, inst)
    return cells[master][3].get(pin) if master in cells else None


def others(loads, net, inst, pin):
    return [(other, other_pin) for other, other_pin in loads.get(net, []) if (other, other_pin) != (inst, pin)]


def driven_from(source, pins_of, loads, net, port, through_gate=False):
    # back to the port through buffers and inverters, and for a spare flop's
    # clock through the spare branch's gate
    seen = set()
    inverted = False
    while net is not None and net not in seen:
        seen.add(net)
        if (PORT, port) in loads.get(net, []):
            return not inverted
        drivers = [other for other, other_pin in loads.get(net, []) if direction(source, other, other_pin) == "OUTPUT"]
        master = master_of(source, drivers[0]) if len(drivers) == 1 else None
        if through_gate and drivers == [BRANCH_GATE] and master == "sg13g2_slgcp_1":
            net = pins_of[BRANCH_GATE].get("CLK")
            continue
        if master not in cells or cells[master][3] not in (BUFFER, INVERTER):
            return False
        inverted ^= cells[master][3] == INVERTER
        net = pins_of[drivers[0]].get("A")
    return False


def scan_load(source, pins_of, loads, net, name):
    # forward to the next scan input through buffers and pairs of inverters,
    # which hold repair may put on a chain
    seen = set()
    owner, owner_pin, inverted = name, "Q", False
    while net is not None and net not in seen:
        seen.add(net)
        chain = others(loads, net, owner, owner_pin)
        if len(chain) != 1:
            return False, chain
        inst, pin = chain[0]
        if inst == PORT:
            return pin.startswith("scan_out[") and not inverted, chain
        if pin == "SCD":
            return not inverted, chain
        master = master_of(source, inst)
        if master not in cells or cells[master][3] not in (BUFFER, INVERTER) or pin != "A":
            return False, chain
        inverted ^= cells[master][3] == INVERTER
        owner, owner_pin = inst, "X" if cells[master][3] == BUFFER else "Y"
        net = pins_of[inst].get(owner_pin)
    return False, []


# a spare's inputs on its group's tie nets, its outputs open, the flop in
# a chain, and the tie nets inside their group, in the netlist and the layout
for source in ("netlist", "database"):
    pins_of, loads = connections(source)

    # the spare flops' clock branch: the gate on clk and scan_en, its enable
    # from a flop that loads a tied 0
    branch = []
    gate_pins = pins_of.get(BRANCH_GATE, {})
    hold_pins = pins_of.get("spare_clock_enable_reg", {})
    if not gate_pins or not hold_pins:
        branch.append("the gate or its enable flop is missing")
    else:
        if not driven_from(source, pins_of, loads, gate_pins.get("CLK"), args.clock):
            branch.append(f"gate CLK not driven from {args.clock}")
        if not driven_from(source, pins_of, loads, gate_pins.get("SCE"), args.scan_enable):
            branch.append(f"gate SCE not driven from {args.scan_enable}")
        if ("spare_clock_enable_reg", "Q") not in loads.get(gate_pins.get("GATE"), []):
            branch.append("gate GATE not on the enable flop's Q")
        if ("spare_clock_enable_tie", "L_LO") not in loads.get(hold_pins.get("D"), []):
            branch.append("enable flop D not on its tie-low cell")
        if ("spare_clock_enable_high_tie", "L_HI") not in loads.get(hold_pins.get("RESET_B"), []):
            branch.append("enable flop RESET_B not on its tie-high cell")
        if not driven_from(source, pins_of, loads, hold_pins.get("CLK"), args.clock):
            branch.append(f"enable flop CLK not driven from {args.clock}")
    report(not branch, f"clock_branch_{source}",
           "the spare flops' clock gate on clk and scan_en, closed by a flop that loads a tied 0"
           if not branch else "; ".join(branch))
    present = [name for name in spares if source == "database" or name in instances]
    tied, open_outputs, flops, tie_nets = [], [], [], []
    counted = defaultdict(int)
    for name in sorted(present):
        kind = spares[name]
        if name in used:
            continue
        group = name[:len("spare_00_00")]
        ties = {f"{group}_low", f"{group}_high"}
        pins = pins_of.get(name, {})
        master = master_of(source, name)
        if kind == "flop":
            counted["flop"] += 1
            net = {pin: pins.get(pin) for pin in ("D", "RESET_B", "CLK", "SCE", "SCD", "Q")}
            if net["D"] != f"{group}_low":
                flops.append(f"{name} D on {net['D'] or 'no net'}")
            if net["RESET_B"] != f"{group}_high":
                flops.append(f"{name} RESET_B on {net['RESET_B'] or 'no net'}")
            for pin, port in (("CLK", args.clock), ("SCE", args.scan_enable)):
                if not driven_from(source, pins_of, loads, net[pin], port, through_gate=pin == "CLK"):
                    flops.append(f"{name} {pin} on {net[pin] or 'no net'}, not driven from {port} "
                                 "through buffers and pairs of inverters")
            drivers = [(inst, pin) for inst, pin in others(loads, net["SCD"], name, "SCD")
                       if (inst == PORT and pin.startswith("scan_in[")) or
                       (master_of(source, inst) in args.macros and pin.startswith("scan_out[")) or
                       direction(source, inst, pin) == "OUTPUT"]
            if len(drivers) != 1:
                flops.append(f"{name} SCD on {net['SCD'] or 'no net'}, not driven by one cell or scan input")
            reached, chain = scan_load(source, pins_of, loads, net["Q"], name)
            if not reached:
                flops.append(f"{name} Q drives {listing([f'{inst} {pin}' for inst, pin in chain]) or 'nothing'}, "
                             "not one scan input or output through buffers")
            continue
        if kind in TIES:
            continue
        for pin, way in cells[master][3].items():
            if way == "INPUT":
                counted["inputs"] += 1
                if pins.get(pin) not in ties:
                    tied.append(f"{name} {pin} on {pins.get(pin) or 'no net'}")
            elif way == "OUTPUT":
                counted["outputs"] += 1
                loaded = others(loads, pins.get(pin), name, pin)
                if loaded:
                    open_outputs.append(f"{name} {pin} drives {listing([f'{inst} {other}' for inst, other in loaded], 2)}")

    for column, row in sorted(groups):
        group = f"spare_{column}_{row}"
        for kind, (pin, level) in TIES.items():
            tie, net = f"{group}_{kind}", f"{group}_{level}"
            if tie in used:
                continue
            counted["tie nets"] += 1
            pins = loads.get(net, [])
            if (tie, pin) not in pins:
                tie_nets.append(f"{net} not driven by {tie} {pin}")
            outside = [f"{inst} {other}" for inst, other in pins if not inst.startswith(group + "_")]
            if outside:
                tie_nets.append(f"{net} reaches {listing(outside, 2)}")

    if source == "netlist":
        # the netlist writer leaves out physical-only cells such as the diodes
        absent = [name for name in spares if name not in instances]
        written = {master for master, _ in instances.values()}
        lost = [name for name in absent if components[name][0] in written]
        extra = [name for name in instances if SPARE.match(name) and name not in spares]
        wrong = [name for name in spares if name in instances and instances[name][0] != components[name][0]]
        left_out = sorted({components[name][0] for name in absent} - {components[name][0] for name in lost})
        report(not lost and not extra and not wrong, "spares_netlist",
               f"{len(present)} of {len(spares)} spares in the netlist"
               + (f", {', '.join(left_out)} physical only and not written" if left_out else "")
               + (f", {len(lost)} missing ({listing(lost)})" if lost else "")
               + (f", {len(extra)} not in the layout ({listing(extra)})" if extra else "")
               + (f", {len(wrong)} of another cell ({listing(wrong)})" if wrong else ""))
    skipped = f", {len(used)} used spares skipped" if used else ""
    report(counted["inputs"] and not tied, f"tied_{source}",
           f"{counted['inputs']} inputs" + (f", {len(tied)} off their group's tie nets ({listing(tied, 3)})" if tied
                                           else " on their group's tie nets") + skipped)
    report(counted["outputs"] and not open_outputs, f"open_{source}",
           f"{counted['outputs']} outputs" + (f", {len(open_outputs)} with a load ({listing(open_outputs, 3)})"
                                              if open_outputs else " open") + skipped)
    report(counted["flop"] and not flops, f"flops_{source}",
           f"{counted['flop']} flops" + (f", {len(flops)} fault{'s' * (len(flops) > 1)} ({listing(flops, 3)})" if flops else
                                         " tied, clocked, on the scan enable and in a chain") + skipped)
    report(counted["tie nets"] and not tie_nets, f"tie_nets_{source}",
           f"{counted['tie nets']} tie nets" + (f", {len(tie_nets)} fault{'s' * (len(tie_nets) > 1)} ({listing(tie_nets, 3)})" if tie_nets else
                                                " driven by their tie cell and inside their group"))

# a used spare stays where the reference layout has it, with its cell
if args.used:
    reference, _ = read_def(args.reference_def)
    moved = [name for name in used if name in spares and components[name] != reference.get(name)]
    wrong = [name for name in used if name in spares and components[name][0] != KINDS[spares[name]]]
    lost = [name for name in used if name not in spares]
    report(used and not moved and not wrong and not lost, "used",
           f"{len(used)} used spares ({listing(used)})" + (f", {len(lost)} not found ({listing(lost)})" if lost else "")
           + (f", {len(moved)} moved or changed ({listing(moved)})" if moved else "")
           + (f", {len(wrong)} of another cell ({listing(wrong)})" if wrong else ""))


def centre(name):
    master, place = components[name]
    width, height = cells[master][:2]
    x, y, orientation = place
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


# farthest logic cell from the nearest spare of each kind
skip = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")
logic = [name for name, (master, _) in components.items()
         if name not in spares and master not in args.macros and cells[master][2] not in skip]
unplaced = [name for name in logic + list(spares) if components[name][1] is None]
if unplaced:
    stop("placement", f"{len(unplaced)} cells not placed ({listing(unplaced)})")
points = [(centre(name), name) for name in logic]


# A cell whose nearest group is a port strip's smaller group is held to that
# group's kinds alone; the other kinds are reported for it, not judged.
group_centres = []
for group, members in groups.items():
    places = [centre(name) for name in members.values()]
    group_centres.append((sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places), group))
strip_served = set()
if strip_groups:
    for (x, y), name in points:
        nearest = min(group_centres, key=lambda item: abs(item[0] - x) + abs(item[1] - y))
        if nearest[2][1] in args.strip_rows:
            strip_served.add(name)


def farthest(kind, left_out, judged=None):
    targets = sorted((centre(name), name) for name, spare in spares.items() if spare == kind and name not in left_out)
    if not targets:
        return float("inf"), "", "", len(points)
    xs = [x for (x, _), _ in targets]
    worst = (-1.0, "", "")
    beyond = 0
    for (x, y), name in points:
        if judged is not None and (name in strip_served) != judged:
            continue
        best = (float("inf"), "")
        start = bisect.bisect_left(xs, x)
        for step in (-1, 1):
            index = start if step == 1 else start - 1
            while 0 <= index < len(xs) and abs(xs[index] - x) < best[0]:
                (target_x, target_y), target = targets[index]
                best = min(best, (abs(target_x - x) + abs(target_y - y), target))
                index += step
        worst = max(worst, (best[0], name, best[1]))
        beyond += best[0] > args.limit
    return (*worst, beyond)


for kind in KINDS:
    judged = None if not strip_served or kind in strip_kinds else False
    distance, cell, spare, beyond = farthest(kind, set(), judged)
    detail = f"{distance:.1f} um from {cell} to {spare}" if spare else f"no {kind} spare"
    if beyond:
        detail += f", {beyond} cells beyond the limit"
    taken = {name for name in used if spares.get(name) == kind}
    if taken:
        detail += f", {farthest(kind, taken, judged)[0]:.1f} um without the used ones"
    if judged is False:
        detail += (f"; {len(strip_served)} cells of the port strips not judged, farthest "
                   f"{farthest(kind, set(), True)[0]:.1f} um")
    report(distance <= args.limit, f"distance_{kind}", f"{detail} (limit {args.limit:g} um, {len(points)} logic cells)")

print("all items pass" if not failures else f"{failures} item{'s' * (failures > 1)} fail{'s' * (failures == 1)}")
sys.exit(1 if failures else 0)
