#!/usr/bin/env python3
import re
import sys

source_def, source_netlist, target_def, target_netlist = sys.argv[1:]
layout = open(source_def).read()
netlist = open(source_netlist).read()


def net_entry(net):
    pattern = re.compile(rf"^    - {re.escape(net)} [^;]*;\n", re.M)
    match = pattern.search(layout, layout.index("\nNETS "))
    if match is None:
        sys.exit(f"{source_def}: no net {net}")
    return match


def net_of(inst, pin):
    pattern = re.compile(rf"^    - (\S+) [^;]*?\( {re.escape(inst)} {pin} \)", re.M)
    match = pattern.search(layout, layout.index("\nNETS "))
    return match.group(1) if match else None


def verilog(name):
    name = name.replace("\\", "")
    return name if re.fullmatch(r"\w+", name) else f"\\{name} "


def move_pin(inst, pin, new):
    # off its net and onto the new one, in the layout and the netlist
    global layout
    old = net_of(inst, pin)
    if old:
        entry = net_entry(old)
        text = entry.group(0).replace(f" ( {inst} {pin} )", "", 1)
        layout = layout[:entry.start()] + text + layout[entry.end():]
    if new:
        entry = net_entry(new)
        layout = layout[:entry.start()] + f"    - {new} ( {inst} {pin} )" + layout[entry.start() + len(f"    - {new}"):]
    set_pin(verilog(inst), pin, verilog(new) if new else "")


def statement(inst):
    match = re.search(rf"^ \w+ {re.escape(inst)} ?\(.*?\);\n", netlist, re.M | re.S)
    if match is None:
        sys.exit(f"{source_netlist}: no instance {inst}")
    return match


def set_pin(inst, pin, net):
    global netlist
    match = statement(inst)
    text, count = re.subn(rf"\.{pin}\((?:\\\S+ |[^)]*)\)", lambda _: f".{pin}({net})", match.group(0))
    if count == 0:
        text = text.replace(" (", f" (.{pin}({net}),\n    ", 1)
    netlist = netlist[:match.start()] + text + netlist[match.end():]


# the group whose loss leaves a logic cell farthest from the other groups
components = layout[layout.index("\nCOMPONENTS "):layout.index("\nEND COMPONENTS")]
places = re.findall(r"^    - (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M)
groups = {name[:-len("_tielo")]: (int(x), int(y)) for name, _, x, y in places if re.fullmatch(r"spare_\d\d_\d\d_tielo", name)}
if len(groups) < 4:
    sys.exit(f"{source_def}: {len(groups)} spare groups, four needed")
loss = dict.fromkeys(groups, 0)
for name, master, x, y in places:
    if name.startswith("spare_") or not master.startswith("sg13g2_") or \
            re.match(r"sg13g2_(fill|decap|antenna)", master):
        continue
    near = sorted((abs(int(x) - gx) + abs(int(y) - gy), group) for group, (gx, gy) in groups.items())
    loss[near[0][1]] = max(loss[near[0][1]], near[1][0])
removed = max(loss, key=loss.get)
tied, loaded, untied = [group for group in sorted(groups) if group != removed][:3]

# a plain logic net and a plain logic input
logic = re.search(r"^ sg13g2_nand2_1 (?!spare_)(\w+) \([^;]*?\.Y\((\w+)\)", netlist, re.M)
load = re.search(r"^ sg13g2_buf_1 (?!spare_|clk)(\w+) \(\.A\((\w+)\)", netlist, re.M)
if logic is None or load is None:
    sys.exit(f"{source_netlist}: no plain nand2 output or buffer input")

# a spare input moved from its tie net to a logic net
move_pin(f"{tied}_nand2", "A", logic.group(2))

# a logic input moved onto a spare output
output = net_of(f"{loaded}_inv_a", "Y")
if output is None:
    output = f"{loaded}_inv_a_load"
    layout = layout.replace("END NETS", f"    - {output} ( {loaded}_inv_a Y ) + USE SIGNAL ;\nEND NETS", 1)
    set_pin(f"{loaded}_inv_a", "Y", output)
move_pin(load.group(1), "A", output)

# one flop's D off its tie net
move_pin(f"{untied}_flop", "D", None)

# the spare branch's enable flop loading the tie-high net, as a fix that
# opens the branch would leave it
high = net_of("spare_clock_enable_high_tie", "L_HI")
if high is None:
    sys.exit(f"{source_def}: no net on spare_clock_enable_high_tie")
move_pin("spare_clock_enable_reg", "D", high)

# one group taken out of the components, the nets and the netlist, its
# flop's chain closed around it
chain_in, chain_out = net_of(f"{removed}_flop", "SCD"), net_of(f"{removed}_flop", "Q")
if chain_in is None or chain_out is None:
    sys.exit(f"{source_def}: {removed}_flop is on no chain")
for inst, pin in re.findall(r"\( (\S+) (\S+) \)", net_entry(chain_out).group(0).split(" + ")[0]):
    if inst != f"{removed}_flop":
        move_pin(inst, pin, chain_in)
layout = re.sub(rf"^    - {removed}_\w+ .*?;\n", "", layout, flags=re.M | re.S)
layout = re.sub(rf" \( {removed}_\w+ \S+ \)", "", layout)
start, end = layout.index("\nNETS "), layout.index("\nEND NETS")
layout = layout[:start] + re.sub(r"^    - \S+\s+(?:\+[^;]*)?;\n", "", layout[start:end], flags=re.M) + layout[end:]
netlist = re.sub(rf"^ \w+ {removed}_\w+ \(.*?\);\n", "", netlist, flags=re.M | re.S)

for section in ("COMPONENTS", "NETS"):
    body = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", layout, re.M | re.S)
    count = len(re.findall(r"^    - ", body.group(1), re.M))
    layout = re.sub(rf"^{section} \d+ ;", f"{section} {count} ;", layout, count=1, flags=re.M)

open(target_def, "w").write(layout)
open(target_netlist, "w").write(netlist)
print(f"{tied}_nand2 A on {logic.group(2)}, {load.group(1)} A on {output}, {untied}_flop D open, "
      f"spare_clock_enable_reg D on {high}, {removed} removed")
