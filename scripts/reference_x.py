#!/usr/bin/env python3
import argparse
import re
import sys

# word-level cells whose value is never x for inputs without x
DEFINED = {"$add", "$sub", "$mul", "$and", "$or", "$xor", "$xnor", "$not", "$eq", "$ne", "$lt", "$le", "$gt", "$ge",
           "$logic_and", "$logic_or", "$logic_not", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_bool",
           "$shl", "$shr", "$mux", "$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$pos", "$neg"}
REGISTERS = {"$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe"}
FINDINGS = ("x", "z", "undriven", "full_case", "parallel_case")
LITERAL = re.compile(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)")
CELL = re.compile(r"^\s*(\\?\S+)\s+(?:#\((.*?)\)\s*)?(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
PARAMETER = re.compile(r"\.(\w+)\((\d+)'d(\d+)\)")
NET = re.compile(r"(\\\S+|[A-Za-z_]\w*)")

parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("findings")
parser.add_argument("--free", help="the reference with every x on a bit of a new input")
parser.add_argument("--netlist", help="a netlist that is to take the same input, unread")
parser.add_argument("--netlist-out")
args = parser.parse_args()


def stop(message):
    print(f"reference_x: {message}")
    sys.exit(1)


def bits_of(match):
    width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "").lower()
    if base == "h":
        bits = "".join("xxxx" if digit in "xz" else format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = digits.replace("z", "x")
    return bits[-width:].rjust(width, "0")


def x_bits(expression):
    return sum(bits_of(match).count("x") for match in LITERAL.finditer(expression))


def parameter(parameters, key):
    values = {name: int(value) for name, _, value in PARAMETER.findall(parameters)}
    if key not in values:
        stop(f"no parameter {key}")
    return values[key]


try:
    text = open(args.reference).read()
    findings = open(args.findings).read().splitlines()
except OSError as error:
    stop(f"{error.filename}: {error.strerror}")

header = re.search(r"^module\s+(\w+)\s*\((.*?)\);\n", text, re.M | re.S)
end = text.rfind("endmodule")
if header is None or end < 0 or "\nmodule " in text[header.end():]:
    stop(f"{args.reference}: not one flat module")
statements = text[header.end():end].split(";")
if statements[-1].strip():
    stop(f"{args.reference}: text after the last statement")
statements.pop()

# cells, and the cells that read each net
cells = []
readers = {}
for index, statement in enumerate(statements):
    body = statement.strip()
    if not body or re.match(r"(input|output|wire|reg)\b", body):
        continue
    if body.startswith("assign"):
        if x_bits(body):
            stop(f"x in an assignment: {body[:80]}")
        continue
    match = CELL.match(body)
    if match is None:
        stop(f"unparsed statement: {body[:80]}")
    kind, parameters, name, ports = match.groups()
    connections = dict(CONNECTION.findall(ports))
    if not connections:
        stop(f"cell {name} has no connections")
    cells.append((index, kind.lstrip("\\"), name.strip(), parameters or "", connections))
    for port, expression in connections.items():
        if port not in ("Y", "Q"):
            for net in NET.findall(expression):
                readers.setdefault(net, []).append(len(cells) - 1)


# the register that an x reaches through multiplexers, to name it
def register_of(expression, depth=0):
    for net in NET.findall(expression):
        for cell in readers.get(net, []):
            _, kind, _, _, connections = cells[cell]
            if kind in REGISTERS:
                return connections["Q"].strip().lstrip("\\")
            if kind in ("$mux", "$pmux") and depth < 8:
                found = register_of(connections["Y"], depth + 1)
                if found != "other logic":
                    return found
    return "other logic"


def short(expression):
    names = re.findall(r"\\?([^\s{},]+)", expression)
    return names[0] + (f" and {len(names) - 1} more" if len(names) > 1 else "")


def past_end(parameters):
    if parameter(parameters, "B_SIGNED"):
        return None
    return 2 ** parameter(parameters, "B_WIDTH") - 1 + parameter(parameters, "Y_WIDTH") - parameter(parameters, "A_WIDTH")


# every place where the reference can hold an x: an x constant on a pin, a
# one-hot selection with several items selected, a part-select past an end
sites = []
for position, (index, kind, name, parameters, connections) in enumerate(cells):
    if kind.startswith("$") and kind not in DEFINED | {"$pmux", "$shiftx"}:
        stop(f"cell {name} is a {kind}, which is not known to be free of x")
    if x_bits(parameters):
        stop(f"cell {name} has an x in a parameter")
    for port, expression in connections.items():
        if x_bits(expression):
            sites.append((position, f"x constant on {port} ({x_bits(expression)} bits)"))
    if kind == "$pmux" and parameter(parameters, "S_WIDTH") > 1:
        sites.append((position, f"several items selected at once ({parameter(parameters, 'WIDTH')} bits)"))
    if kind == "$shiftx":
        if past_end(parameters) is None:
            stop(f"cell {name} shifts by a signed amount")
        if past_end(parameters) > 0:
            sites.append((position, f"index past the end of {short(connections['A'])} ({past_end(parameters)} bits)"))

listed = [line for line in findings if line.split(" ", 1)[0] in FINDINGS]
print(f"findings of x, z, undriven, full_case or parallel_case: {len(listed)}")
for line in listed:
    print(f"  {line}")
print(f"places where the reference can hold x: {len(sites)}")
for position, what in sites:
    _, kind, name, _, connections = cells[position]
    output = connections.get("Y", connections.get("Q", ""))
    print(f"  {kind} {name}: {what}, reaches {register_of(output) if kind.startswith('$') else 'a cell pin'}")

if not args.free:
    sys.exit(0)

# the reference with each of these x on bits of a new input reference_x
count = 0


def source(width):
    global count
    count += width
    return ", ".join(f"reference_x[{bit}]" for bit in reversed(range(count - width, count)))


def resolve(expression):
    def literal(match):
        bits = bits_of(match)
        if "x" not in bits:
            return match.group(0)
        return ", ".join(source(len(run)) if run[0] == "x" else f"{len(run)}'b{run}"
                         for run in re.findall(r"x+|[01]+", bits))
    resolved = LITERAL.sub(literal, expression)
    if resolved != expression and not resolved.strip().startswith("{"):
        resolved = "{ " + resolved + " }"
    return resolved


wires = []
added = []
for position, (index, kind, name, parameters, connections) in enumerate(cells):
    changed = {port: resolve(expression) for port, expression in connections.items()}
    tag = "rx_" + re.sub(r"[^\w]", "_", name.lstrip("\\"))
    if kind == "$shiftx" and past_end(parameters) > 0:
        changed["A"] = "{ " + source(past_end(parameters)) + ", " + changed["A"].strip().strip("{}").strip() + " }"
        width = parameter(parameters, "A_WIDTH") + past_end(parameters)
        parameters = re.sub(r"\.A_WIDTH\(32'd\d+\)", f".A_WIDTH(32'd{width})", parameters)
    if kind == "$pmux" and parameter(parameters, "S_WIDTH") > 1:
        items, width = parameter(parameters, "S_WIDTH"), parameter(parameters, "WIDTH")
        output, changed["Y"] = changed["Y"], f"{tag}_value"
        wires.append(f"  wire [{width - 1}:0] {tag}_value;\n  wire [{items - 1}:0] {tag}_less;\n"
                     f"  wire [{items - 1}:0] {tag}_both;\n  wire {tag}_several;\n")
        added.append(f"  \\$sub #(.A_SIGNED(32'd0), .A_WIDTH(32'd{items}), .B_SIGNED(32'd0), .B_WIDTH(32'd1), "
                     f".Y_WIDTH(32'd{items})) {tag}_sub (.A({changed['S']}), .B(1'h1), .Y({tag}_less));\n"
                     f"  \\$and #(.A_SIGNED(32'd0), .A_WIDTH(32'd{items}), .B_SIGNED(32'd0), .B_WIDTH(32'd{items}), "
                     f".Y_WIDTH(32'd{items})) {tag}_and (.A({changed['S']}), .B({tag}_less), .Y({tag}_both));\n"
                     f"  \\$reduce_or #(.A_SIGNED(32'd0), .A_WIDTH(32'd{items}), .Y_WIDTH(32'd1)) {tag}_or "
                     f"(.A({tag}_both), .Y({tag}_several));\n"
                     f"  \\$mux #(.WIDTH(32'd{width})) {tag}_mux (.A({tag}_value), .B({{ {source(width)} }}), "
                     f".S({tag}_several), .Y({output}));\n")
    if changed != connections or parameters != cells[position][3]:
        ports = ",\n".join(f"    .{port}({expression})" for port, expression in changed.items())
        settings = f" #({parameters})" if parameters else ""
        prefix = "\\" if kind.startswith("$") else ""
        statements[index] = f"\n  {prefix}{kind}{settings} {name} (\n{ports}\n  )"

width = max(count, 1)
with open(args.free, "w") as out:
    out.write(f"/* written by scripts/reference_x.py from {args.reference} */\n")
    out.write(f"module {header.group(1)}({header.group(2).strip()}, reference_x);\n")
    out.write(f"  input [{width - 1}:0] reference_x;\n  wire [{width - 1}:0] reference_x;\n")
    out.write("".join(wires) + ";".join(statements) + ";\n" + "".join(added) + "endmodule\n")
print(f"bits of reference_x: {count}")

if args.netlist:
    try:
        text = open(args.netlist).read()
    except OSError as error:
        stop(f"{error.filename}: {error.strerror}")
    module = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if module is None:
        stop(f"{args.netlist}: no module")
    text = text[:module.end(1)] + ", reference_x" + text[module.end(1):module.end()] + \
        f"\n  input [{width - 1}:0] reference_x;" + text[module.end():]
    open(args.netlist_out, "w").write(text)
