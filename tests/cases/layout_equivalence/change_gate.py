#!/usr/bin/env python3
import re
import sys
from collections import Counter, defaultdict

# copy a netlist with the function of one gate changed: the first gate, by
# output port, macro input or register, that reaches it through buffers alone
# and drives nothing else
SWAP = {"sg13g2_nand2_1": "sg13g2_nor2_1", "sg13g2_nor2_1": "sg13g2_nand2_1",
        "sg13g2_and2_1": "sg13g2_or2_1", "sg13g2_or2_1": "sg13g2_and2_1",
        "sg13g2_nand3_1": "sg13g2_nor3_1", "sg13g2_nor3_1": "sg13g2_nand3_1",
        "sg13g2_a21oi_1": "sg13g2_o21ai_1", "sg13g2_o21ai_1": "sg13g2_a21oi_1",
        "sg13g2_xor2_1": "sg13g2_xnor2_1", "sg13g2_xnor2_1": "sg13g2_xor2_1"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}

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
    instance = re.match(r"(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", body, re.S)
    if instance:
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

# compare points: output ports, macro pins that are not read data, and then
# the registers' data pins
points = [(port, port, True) for port in sorted(outputs)]
for name, (master, pins) in sorted(instances.items()):
    if master.startswith("RM_"):
        points += [(f"{name.lstrip(chr(92))}.{pin}", net, False) for pin, net in sorted(pins.items())
                   if not pin.startswith("A_DOUT")]
for name, (master, pins) in sorted(instances.items()):
    if master.startswith("sg13g2_sdfrbp") and "D" in pins:
        points.append((name.lstrip(chr(92)).split("$")[0], pins["D"], False))
stopped = Counter()
for point, net, is_port in points:
    start_net = net
    while True:
        drivers = [(name, pin) for name, pin in on_net[net] if pin in OUTPUT_PINS]
        if len(drivers) != 1 or len(on_net[net]) != 2 - (is_port and net == start_net):
            break
        name = drivers[0][0]
        master, pins = instances[name]
        if master in SWAP:
            start = text.index(f" {master} {name} (")
            text = text[:start] + f" {SWAP[master]} {name} (" + text[start + len(f" {master} {name} ("):]
            open(target, "w").write(text)
            print(f"changed {name} from {master} to {SWAP[master]} before {point}")
            sys.exit(0)
        if not master.startswith("sg13g2_buf_"):
            stopped[master] += 1
            break
        net = pins["A"]
sys.exit(f"change_gate: no gate reaches a compare point through buffers alone; stopped at {dict(stopped)}")
