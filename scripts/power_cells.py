#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*("[^"]*"|[^;]*)\s*;')


def groups(text):
    position = 0
    while True:
        match = GROUP.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("{", index), text.find("}", index)
            if brace[1] < 0:
                raise ValueError(f"unbalanced group {match.group(1)} ({match.group(2)})")
            if 0 <= brace[0] < brace[1]:
                depth += 1
                index = brace[0] + 1
            else:
                depth -= 1
                index = brace[1] + 1
        yield match.group(1), match.group(2).strip().strip('"'), text[match.end():index - 1]
        position = index


def attributes(body):
    # own attributes only, with nested groups taken out
    flat = []
    position = 0
    for match in GROUP.finditer(body):
        if match.start() < position:
            continue
        flat.append(body[position:match.start()])
        depth = 1
        index = match.end()
        while depth:
            opening, closing = body.find("{", index), body.find("}", index)
            if 0 <= opening < closing:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = closing + 1
        position = index
    flat.append(body[position:])
    return {name: value.strip().strip('"') for name, value in ATTRIBUTE.findall("".join(flat))}


def expression(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"(\w+)'", r"~\1", text)
    # juxtaposition is an AND in Liberty
    text = re.sub(r"(\w|\))\s+(?=[\w~(])", r"\1 & ", text)
    if text.strip() in ("0", "1"):
        return "1'b" + text.strip()
    return text


def edge(text):
    text = text.strip()
    if re.fullmatch(r"~?\(?\s*!?\w+\s*\)?", text.replace("!", "~")):
        name = text.replace("!", "").replace("(", "").replace(")", "").strip()
        return ("negedge " if "!" in text else "posedge ") + name
    raise ValueError(f"clock or reset '{text}' is not a single pin")


def model(name, body):
    pins = []
    state = None
    gate = False
    for kind, group_name, group_body in groups(body):
        if kind == "pin":
            pin = attributes(group_body)
            pins.append((group_name, pin.get("direction", ""), pin.get("function"), pin.get("state_function")))
        elif kind in ("ff", "latch"):
            state = (kind, [part.strip() for part in group_name.split(",")], attributes(group_body))
        elif kind == "statetable":
            gate = True
    ports = [(pin, direction) for pin, direction, _, _ in pins if direction in ("input", "output")]
    lines = [f"module {name} ({', '.join(pin for pin, _ in ports)});"]
    lines += [f"  {direction} wire {pin};" for pin, direction in ports]

    if gate:
        # clock gate: latch transparent while the clock is low, output the clock ANDed with it
        inputs = [pin for pin, direction in ports if direction == "input" and pin != "CLK"]
        output = next(pin for pin, direction in ports if direction == "output")
        lines += ["  reg enable_latched;",
                  f"  always_latch if (!CLK) enable_latched = {' | '.join(inputs)};",
                  f"  assign {output} = CLK & enable_latched;"]
    elif state:
        kind, (true_name, false_name), settings = state
        lines.append(f"  reg {true_name};")
        clear, preset = settings.get("clear"), settings.get("preset")
        if kind == "ff":
            events = [edge(settings["clocked_on"])]
            events += [edge(settings[key]) for key in ("clear", "preset") if key in settings]
            lines.append(f"  always @({' or '.join(events)})")
            body_lines = []
            if clear:
                body_lines.append(f"if ({expression(clear)}) {true_name} <= 1'b0;")
            if preset:
                body_lines.append(f"{'else ' if clear else ''}if ({expression(preset)}) {true_name} <= 1'b1;")
            body_lines.append(f"{'else ' if clear or preset else ''}{true_name} <= {expression(settings['next_state'])};")
            lines += ["    " + line for line in body_lines]
        else:
            lines.append("  always_latch")
            body_lines = []
            if clear:
                body_lines.append(f"if ({expression(clear)}) {true_name} = 1'b0;")
            if preset:
                body_lines.append(f"{'else ' if clear else ''}if ({expression(preset)}) {true_name} = 1'b1;")
            body_lines.append(f"{'else ' if clear or preset else ''}if ({expression(settings['enable'])}) "
                              f"{true_name} = {expression(settings['data_in'])};")
            lines += ["    " + line for line in body_lines]
        lines.append(f"  wire {false_name} = ~{true_name};")

    for pin, direction, function, state_function in pins:
        if direction != "output" or gate:
            continue
        if function is None:
            raise ValueError(f"output {pin} of {name} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", type=Path, required=True)
    parser.add_argument("--netlists", type=Path, nargs="+", required=True)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    used = set()
    for netlist in args.netlists:
        used |= set(re.findall(r"^\s*(sg13g2_\w+)\s", netlist.read_text(), re.M))
    library = args.liberty.read_text()
    library = re.sub(r"/\*.*?\*/", "", library, flags=re.S).replace("\\\n", " ")
    cells = {}
    for _, body_name, body in groups(library):
        for kind, name, cell_body in groups(body):
            if kind == "cell" and name in used:
                cells[name] = model(name, cell_body)
    missing = sorted(used - set(cells))
    if missing:
        print(f"power_cells: no Liberty cell for {', '.join(missing)}", file=sys.stderr)
        return 1
    text = [f"// generated by scripts/power_cells.py from {args.liberty.name}", "`timescale 1ns/1ps"]
    text += [cells[name] for name in sorted(cells)]
    args.output.write_text("\n\n".join(text) + "\n")
    print(f"power_cells: {len(cells)} cells written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
