#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"spare_\d\d_\d\d_\w+$")
PHYSICAL = re.compile(r"sg13g2_(decap|fill)_\d+$")
DIODE = "sg13g2_antennanp"
SCAN_DATA = "SCD"
SCAN_PORT = "scan_out"
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--used", help="spares that a fix has taken into the logic, one instance name a line")
args = parser.parse_args()
failures = 0


def report(ok, item, detail):
    global failures
    failures += not ok
    print(f"{'PASS' if ok else 'FAIL'}  {item}: {detail}", flush=True)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        report(False, "read", f"{path}: {error.strerror}")
        sys.exit(1)


def listing(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# signal pins and their directions, and the power pins, of every cell
signal_pins = {}
power_pins = {}
for path in args.lef:
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", read(path), re.M | re.S):
        pins = {}
        power = []
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", match.group(2), re.M | re.S):
            direction = re.search(r"DIRECTION (\w+)", pin.group(2))
            if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                power.append(pin.group(1))
            else:
                pins[pin.group(1)] = direction.group(1) if direction else "NONE"
        signal_pins[match.group(1)] = pins
        power_pins[match.group(1)] = power

# the netlist: instances, their masters and the net on each pin
text = read(args.netlist)
module = re.search(r"^module\s+\w+\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
if module is None:
    report(False, "netlist", f"{args.netlist} has no module")
    sys.exit(1)
outputs = set()
masters = {}
on_net = defaultdict(list)
pins_of = defaultdict(list)
for statement in module.group(2).split(";"):
    body = statement.strip()
    if not body:
        continue
    declaration = re.match(r"(input|output|inout|wire)\s+(\[[^\]]*\]\s*)?(\\\S+|\w+)$", body)
    if declaration:
        if declaration.group(1) == "output":
            outputs.add(declaration.group(3))
        continue
    if body.startswith("assign"):
        report(False, "netlist", f"an assignment, which this check does not follow: {body[:60]}")
        continue
    instance = re.match(r"(\S+)\s+(\\\S+|\w+)\s*\((.*)\)$", body, re.S)
    if instance is None:
        report(False, "netlist", f"unparsed statement: {body[:60]}")
        continue
    master, name, connections = instance.groups()
    masters[name] = master
    for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
        bits = [bit.strip() for bit in net.strip("{}").split(",")] if net.startswith("{") else [net]
        for index, bit in enumerate(bits):
            bit_pin = f"{pin}[{len(bits) - 1 - index}]" if len(bits) > 1 else pin
            if bit:
                on_net[bit].append((name, bit_pin))
                pins_of[name].append((bit_pin, bit))

missing = sorted({master for master in masters.values() if master not in signal_pins})
report(not missing, "views", "every master of the netlist has a view" if not missing
       else f"no view of {listing(missing)}")

# spares: each output drives nothing, another spare's pin, a scan data pin
# or the scan output port; hold buffers on the way to a scan data pin are
# followed, since the flow pads the chain between flops
spares = [name for name in masters if SPARE.match(name)]
used = set(read(args.used).split()) if args.used else set()
unknown = used - set(spares)
report(not unknown, "used spares", f"{len(used)} taken into the logic, compared by the proof" if not unknown
       else f"not in the netlist: {listing(unknown)}")
loads = Counter()
wrong = []


def follow(name, output, net, depth=0):
    for instance, pin in on_net[net]:
        if (instance, pin) == (name, output):
            continue
        if SPARE.match(instance) and instance not in used:
            loads["spare"] += 1
        elif pin == SCAN_DATA:
            loads["scan data"] += 1
        elif BUFFER.match(masters[instance]) and depth < 16:
            loads["buffer"] += 1
            follow(instance, "X", dict(pins_of[instance]).get("X", ""), depth + 1)
        else:
            wrong.append(f"{name} to {instance}/{pin}")
    base = re.sub(r"\[\d+\]$", "", net)
    if base == SCAN_PORT:
        loads["scan port"] += 1
    elif net in outputs:
        wrong.append(f"{name} to port {net}")

for name in spares:
    if name in used:
        continue
    for output, net in pins_of[name]:
        if signal_pins.get(masters[name], {}).get(output) != "OUTPUT":
            continue
        follow(name, output, net)
kinds = Counter(re.sub(r"spare_\d\d_\d\d_", "", name) for name in spares)
groups = len({name[:11] for name in spares})
report(bool(spares), "spares", f"{len(spares)} cells in {groups} groups ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
report(not wrong, "spare outputs", "each drives nothing, a spare's input, a flop's scan data pin or the scan output "
       f"({loads['spare']} spare inputs, {loads['scan data']} scan data pins, {loads['scan port']} scan ports, "
       f"{loads['buffer']} buffers on the way)" if not wrong
       else f"{len(wrong)} loads on other pins: {listing(wrong)}")

# decap and fill: placed in the layout, without a signal pin, and absent
# from the netlist; antenna diodes: inputs alone
placed = Counter()
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", read(args.def_file), re.M | re.S)
if components is None:
    report(False, "layout", f"{args.def_file} has no COMPONENTS")
    sys.exit(1)
for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(1), re.M):
    placed[master] += 1
physical = {master: count for master, count in placed.items() if PHYSICAL.match(master)}
with_pins = [master for master in physical if signal_pins.get(master, {"?": ""})]
in_netlist = Counter(master for master in masters.values() if PHYSICAL.match(master))
report(bool(physical) and not with_pins and not in_netlist, "decap and fill",
       f"{sum(physical.values())} cells in the layout ({', '.join(f'{count} {master}' for master, count in sorted(physical.items()))}), "
       f"none with a signal pin, {sum(in_netlist.values())} in the netlist"
       + (f"; with signal pins: {listing(with_pins)}" if with_pins else ""))
diode_pins = signal_pins.get(DIODE, {})
diodes = sum(1 for master in masters.values() if master == DIODE)
report(bool(diode_pins) and all(direction == "INPUT" for direction in diode_pins.values()), "antenna diodes",
       f"{diodes} in the netlist, {placed[DIODE]} in the layout, pins {', '.join(f'{pin} {direction.lower()}' for pin, direction in diode_pins.items()) or 'none'}")

sys.exit(1 if failures else 0)
