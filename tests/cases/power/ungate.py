#!/usr/bin/env python3
# a copy of a level's netlist in which one gated register takes its clock from
# above the highest gate on its path, with the tree buffers it had left in place

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from power import INSTANCE, Netlist, clock_network, is_buffer, is_gate  # noqa: E402


def ungated_net(netlist, net):
    # the clock net just above the highest gate
    above = None
    while net in netlist.drivers:
        cell, pins = netlist.cells[netlist.drivers[net][0]]
        if is_gate(cell):
            above = pins["CLK"]
        elif not is_buffer(cell):
            break
        net = pins["A"] if is_buffer(cell) else pins["CLK"]
    return above


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("module")
    parser.add_argument("register", help="pattern of the register, * for any text; the first gated match is taken")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.module)
    _, _, behind, _, _ = clock_network(netlist)
    pattern = re.compile(".*".join(re.escape(part) for part in args.register.split("*")))
    register = next((name for name in sorted(behind) if behind[name] and pattern.fullmatch(name)), None)
    if register is None:
        print(f"ungate: no gated register matches {args.register}")
        return 1
    net = ungated_net(netlist, netlist.cells[register][1]["CLK"])

    text = args.netlist.read_text()
    for match in INSTANCE.finditer(text):
        if match.group(2).lstrip("\\") == register:
            name = net if re.fullmatch(r"\w+", net) else f"\\{net} "
            span, count = re.subn(r"\.CLK\([^()]*\)", lambda _: f".CLK({name})", match.group(0))
            if count != 1:
                break
            text = text[:match.start()] + span + text[match.end():]
            args.output.write_text(text)
            print(f"ungate: {register} behind {behind[register]} now clocked from {net}")
            return 0
    print(f"ungate: the clock pin of {register} was not found in {args.netlist}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
