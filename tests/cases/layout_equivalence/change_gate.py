#!/usr/bin/env python3
import re
import sys
from collections import Counter, defaultdict

# copy a netlist with one gate replaced by its complement: the first gate that
# reaches a compare point through buffers alone and drives nothing else. The
# complement differs under every input, so no relation between the gate's
# inputs can hide the change.
COMPLEMENTS = [("inv_1", "buf_1"), ("inv_2", "buf_2"), ("inv_4", "buf_4"), ("inv_8", "buf_8"),
               ("inv_16", "buf_16"), ("nand2_1", "and2_1"), ("nand2_2", "and2_2"), ("nand3_1", "and3_1"),
               ("nand4_1", "and4_1"), ("nor2_1", "or2_1"), ("nor2_2", "or2_2"), ("nor3_1", "or3_1"),
               ("nor3_2", "or3_2"), ("nor4_1", "or4_1"), ("nor4_2", "or4_2"), ("a21oi_1", "a21o_1"),
               ("a21oi_2", "a21o_2"), ("xnor2_1", "xor2_1")]
COMPLEMENT = {}
for inverting, plain in COMPLEMENTS:
    COMPLEMENT[f"sg13g2_{inverting}"] = (f"sg13g2_{plain}", "Y", "X")
    COMPLEMENT[f"sg13g2_{plain}"] = (f"sg13g2_{inverting}", "X", "Y")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
DECLARATIONS = {"input", "output", "inout", "wire", "assign"}

source, target = sys.argv[1:]
text = open(source).read()
module = re.search(r"^module\s+\w+\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
outputs = []
instances = {}
on_net = defaultdict(list)
for statement in module.group(2).split(";"):
    body = statement.strip()
    declaration = re.match(r"output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)$", body)
    if declaration:
        high, low, name = declaration.groups()
        outputs += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
        continue
    if body.startswith("assign"):
        sys.exit("change_gate: the netlist joins nets with assign, which this walk does not follow")
    instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", body, re.S)
    if instance and instance.group(1) not in DECLARATIONS:
        master, name, connections = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                pins.update((f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits))
            else:
                pins[pin] = net
        instances[name] = (master, pins)
        for pin, net in pins.items():
            on_net[net].append((name, pin))

# The proof leaves the registers free and compares the level's outputs and the
# pins of the blocks that it holds as boxes (the macros, and the quadrants at
# the top). A changed register input shows only where its register reaches
# one of these, cycles later, so registers are not taken as compare points.
# The scan outputs are taken off before the proof, and clock pins are left out.
points = [(port, port, True) for port in sorted(outputs) if not port.startswith("scan_")]
for name, (master, pins) in sorted(instances.items()):
    if not master.startswith("sg13g2_"):
        points += [(f"{name.lstrip(chr(92))}.{pin}", net, False) for pin, net in sorted(pins.items())
                   if not re.match(r"(scan_|clk$|\w*CLK$)", pin)]

stopped = Counter()
for point, net, is_port in points:
    start_net = net
    while True:
        drivers = [(name, pin) for name, pin in on_net[net]
                   if instances[name][0].startswith("sg13g2_") and pin in OUTPUT_PINS]
        if len(drivers) != 1 or len(on_net[net]) != 2 - (is_port and net == start_net):
            break
        name = drivers[0][0]
        master, pins = instances[name]
        if master.startswith("sg13g2_buf_"):
            net = pins["A"]
            continue
        if master in COMPLEMENT:
            complement, old_pin, new_pin = COMPLEMENT[master]
            start = text.index(f" {master} {name} (")
            end = text.index(";", start)
            cell = text[start:end].replace(f" {master} {name} (", f" {complement} {name} (", 1)
            cell = cell.replace(f".{old_pin}(", f".{new_pin}(", 1)
            text = text[:start] + cell + text[end:]
            open(target, "w").write(text)
            print(f"changed {name} from {master} to {complement} before {point}")
            sys.exit(0)
        stopped[master] += 1
        break
sys.exit(f"change_gate: no gate reaches a compare point through buffers alone; stopped at {dict(stopped)}")
