#!/usr/bin/env python3
"""Apply the kit update to the installed IHP SG13G2 views."""

import argparse
import itertools
import os
import re
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_CELLS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
PLATFORM = FLOW_HOME / "platforms/ihp-sg13g2"

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

# Liberty sources and where their updated copies go under the output folder.
# The kit's own files and the flow platform's copies are of different
# revisions, so each gets its own updated copy.
LIBERTY_SOURCES = {
    "kit": (KIT_CELLS, Path(".")),
    "platform": (PLATFORM / "lib", Path("platform")),
}

# capacitance factors per routing layer
LAYER_FACTORS = {
    "Metal1": 1.15,
    "Metal2": 1.15,
    "Metal3": 1.15,
    "Metal4": 1.15,
    "Metal5": 1.15,
    "TopMetal1": 1.10,
    "TopMetal2": 1.10,
}

# set_wire_rc gives averages over the signal layers Metal2 to Metal5
WIRE_RC_FACTOR = 1.15

# layer numbers of the extraction rules, after their LayerCount
RULE_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

DONT_USE_LINE = "    dont_use : true ;"

GENERATOR = "eco/kit/kit_update.py"


class KitError(Exception):
    pass


def liberty_path(source, corner):
    return LIBERTY_SOURCES[source][0] / f"sg13g2_stdcell_{corner}.lib"


# liberty reading

GROUP_RE = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE_RE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")


FUNCTION_KEYS = {"direction", "function", "three_state", "signal_type", "clock", "state_function", "internal_node"}


class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attribute(self, key):
        value = self.attributes.get(key)
        if value is not None and value.startswith('"') and value.endswith('"'):
            value = value[1:-1]
        return value

    def digest(self):
        """What the group says of the cell's function, as nested tuples."""
        keys = self.attributes if self.kind == "ff" else [key for key in self.attributes if key in FUNCTION_KEYS]
        return (
            self.kind,
            self.name,
            tuple(sorted((key, self.attribute(key)) for key in keys)),
            tuple(sorted(group.digest() for group in self.groups if group.kind in ("pin", "ff", "test_cell"))),
        )


def read_liberty(path):
    """Groups of a Liberty file down to the cell's pins and state groups."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    root = Group("file", str(path), 0)
    stack = [root]
    for number, line in enumerate(text.split("\n"), 1):
        stripped = re.sub(r'"[^"]*"', '""', line)
        match = GROUP_RE.match(line)
        if "{" in stripped and not match:
            raise KitError(f"{path}:{number}: unread group {line.strip()!r}")
        if match:
            group = Group(match.group(1), match.group(2).strip().strip('"'), number)
            stack[-1].groups.append(group)
            stack.append(group)
            rest = stripped[stripped.index("{") + 1:]
        else:
            rest = stripped
            attribute = ATTRIBUTE_RE.match(line)
            if attribute and "{" not in stripped:
                stack[-1].attributes[attribute.group(1)] = attribute.group(2)
        rest = rest.replace("{", "")
        for _ in range(rest.count("}")):
            if len(stack) == 1:
                raise KitError(f"{path}:{number}: unbalanced brace")
            stack.pop()
    if len(stack) != 1:
        raise KitError(f"{path}: {len(stack) - 1} groups left open at the end")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise KitError(f"{path}: expected one library group, found {len(libraries)}")
    cells = {}
    for cell in libraries[0].children("cell"):
        if cell.name in cells:
            raise KitError(f"{path}:{cell.line}: cell {cell.name} given twice")
        cells[cell.name] = cell
    if not cells:
        raise KitError(f"{path}: no cells")
    return cells


def is_dont_use(cell):
    return (cell.attribute("dont_use") or "").lower() == "true"


def pins(cell, direction):
    return [pin for pin in cell.children("pin") if pin.attribute("direction") == direction]


# boolean functions

TOKEN_RE = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def parse_function(text):
    """Liberty function as a tree of ('var'|'const'|'not'|'and'|'or'|'xor', ...)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN_RE.match(text, position)
        if not match:
            raise KitError(f"function {text!r}: cannot read at {text[position:]!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def joined(kind, items):
        flat = []
        for item in items:
            flat.extend(item[1] if item[0] == kind else [item])
        return flat[0] if len(flat) == 1 else (kind, flat)

    def sum_of():
        items = [product()]
        while peek() in ("+", "|"):
            take()
            items.append(product())
        return joined("or", items)

    def product():
        items = [exclusive()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            items.append(exclusive())
        return joined("and", items)

    def exclusive():
        items = [unary()]
        while peek() == "^":
            take()
            items.append(unary())
        return joined("xor", items)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = sum_of()
            if take() != ")":
                raise KitError(f"function {text!r}: unbalanced parenthesis")
            return node
        if token in ("0", "1"):
            return ("const", token == "1")
        if token and re.match(r"[A-Za-z_]", token):
            return ("var", token)
        raise KitError(f"function {text!r}: unexpected {token!r}")

    tree = sum_of()
    if index != len(tokens):
        raise KitError(f"function {text!r}: trailing {tokens[index:]}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    results = [evaluate(item, values) for item in tree[1]]
    if kind == "and":
        return all(results)
    if kind == "or":
        return any(results)
    return sum(results) % 2 == 1


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return variables(tree[1])
    return set().union(*(variables(item) for item in tree[1]))


class Logic:
    """A single-output combinational cell: input pins, output pin, function."""

    def __init__(self, cell):
        self.cell = cell
        self.name = cell.name
        self.area = float(cell.attribute("area") or "nan")
        self.inputs = sorted(pin.name for pin in pins(cell, "input"))
        self.output = pins(cell, "output")[0].name
        self.tree = parse_function(pins(cell, "output")[0].attribute("function"))
        if not variables(self.tree) <= set(self.inputs):
            raise KitError(f"{self.name}: function names pins that are not inputs")

    def value(self, values):
        return evaluate(self.tree, values)


def logic_of(cell):
    """The cell as Logic, or None when it is not plain single-output logic."""
    outputs = pins(cell, "output")
    if cell.children("ff") or cell.children("latch") or cell.children("statetable") or cell.children("test_cell"):
        return None
    if len(outputs) != 1 or pins(cell, "inout") or outputs[0].attribute("three_state"):
        return None
    if outputs[0].attribute("function") is None:
        return None
    return Logic(cell)


# banned cells by rule

def is_flop_with_drive_2(name, cells):
    cell = cells[name]
    return bool(cell.children("ff")) and name.endswith("_1") and name[:-2] + "_2" in cells


def is_delay_cell(name, cells):
    logic = logic_of(cells[name])
    if logic is None or len(logic.inputs) != 1:
        return False
    return logic.tree == ("var", logic.inputs[0]) and "_dlygate" in name


def is_four_input_aoi(name, cells):
    logic = logic_of(cells[name])
    if logic is None or len(logic.inputs) != 4 or logic.tree[0] != "not":
        return False
    inner = logic.tree[1]
    if inner[0] != "or" or len(inner[1]) < 2:
        return False
    literals = []
    has_product = False
    for term in inner[1]:
        if term[0] == "var":
            literals.append(term[1])
        elif term[0] == "and" and all(item[0] == "var" for item in term[1]):
            literals.extend(item[1] for item in term[1])
            has_product = True
        else:
            return False
    return has_product and sorted(literals) == logic.inputs


RULES = [
    ("flop", is_flop_with_drive_2),
    ("delay", is_delay_cell),
    ("aoi4", is_four_input_aoi),
]


def banned_by_rule(cells):
    """Banned cell names, each with the rule that bans it."""
    banned = {}
    for name in sorted(cells):
        for rule, test in RULES:
            if test(name, cells):
                banned[name] = rule
    return banned


# replacements

def state_digest(cell):
    return tuple(sorted(group.digest() for group in cell.groups if group.kind in ("pin", "ff", "test_cell")))


def pin_functions(cell):
    return sorted((pin.name, pin.attribute("direction"), pin.attribute("function"), pin.attribute("three_state"))
                  for pin in cell.children("pin"))


def truth_table(function, inputs):
    return tuple(function(dict(zip(inputs, bits))) for bits in itertools.product((False, True), repeat=len(inputs)))


def flop_replacement(name, cells, allowed):
    candidate = name[:-2] + "_2"
    if candidate not in allowed:
        raise KitError(f"{name}: its drive-2 variant {candidate} is not allowed")
    if state_digest(cells[candidate]) != state_digest(cells[name]):
        raise KitError(f"{name}: {candidate} differs in its pins or state groups")
    mapping = [(pin.name, pin.name) for pin in sorted(cells[name].children("pin"), key=lambda pin: pin.name)]
    return [(candidate, mapping)]


def logic_replacement(name, cells, allowed):
    """The allowed cell, or pair of cells, of the banned cell's function with
    the least area; ties go to the names in order."""
    banned = logic_of(cells[name])
    inputs = banned.inputs
    target = truth_table(banned.value, inputs)
    candidates = [logic for logic in (logic_of(cells[other]) for other in sorted(allowed)) if logic is not None]
    best = None

    def offer(area, names, replacement):
        nonlocal best
        if best is None or (area, names) < (best[0], best[1]):
            best = (area, names, replacement)

    # one cell
    for logic in candidates:
        if len(logic.inputs) != len(inputs):
            continue
        for order in itertools.permutations(inputs):
            table = truth_table(lambda values: logic.value({pin: values[source] for pin, source in zip(logic.inputs, order)}), inputs)
            if table == target:
                mapping = sorted(list(zip(logic.inputs, order)) + [(logic.output, banned.output)])
                offer(logic.area, (logic.name,), [(logic.name, mapping)])
                break
    if best is not None:
        return best[2]

    # two cells, the inner one driving one input of the outer one
    for outer in candidates:
        for inner in candidates:
            if len(outer.inputs) - 1 + len(inner.inputs) != len(inputs):
                continue
            area = outer.area + inner.area
            if best is not None and (area, (outer.name, inner.name)) >= (best[0], best[1]):
                continue
            for fed in outer.inputs:
                slots = [pin for pin in outer.inputs if pin != fed]
                found = False
                for order in itertools.permutations(inputs):
                    outer_sources = dict(zip(slots, order[:len(slots)]))
                    inner_sources = dict(zip(inner.inputs, order[len(slots):]))

                    def composed(values):
                        inner_value = inner.value({pin: values[source] for pin, source in inner_sources.items()})
                        outer_values = {pin: values[source] for pin, source in outer_sources.items()}
                        outer_values[fed] = inner_value
                        return outer.value(outer_values)

                    if truth_table(composed, inputs) == target:
                        net = "net0"
                        replacement = [
                            (inner.name, sorted(list(inner_sources.items()) + [(inner.output, net)])),
                            (outer.name, sorted(list(outer_sources.items()) + [(fed, net), (outer.output, banned.output)])),
                        ]
                        offer(area, (outer.name, inner.name), replacement)
                        found = True
                        break
                if found:
                    break
    if best is None:
        raise KitError(f"{name}: no allowed cell or pair of cells has its function")
    return best[2]


def replacements_for(cells, banned):
    allowed = {name for name, cell in cells.items() if name not in banned and not is_dont_use(cell)}
    table = {}
    for name, rule in sorted(banned.items()):
        if rule == "flop":
            table[name] = flop_replacement(name, cells, allowed)
        else:
            table[name] = logic_replacement(name, cells, allowed)
    return table


def format_replacement(name, replacement):
    cells = " ".join(f"{cell}({','.join(f'{pin}={net}' for pin, net in mapping)})" for cell, mapping in replacement)
    return f"{name} {cells}"


def derive_lists():
    """Banned list and replacement table from every corner's Liberty of both
    sources, which must all give the same."""
    results = {}
    for source in LIBERTY_SOURCES:
        for corner in CORNERS:
            cells = read_liberty(liberty_path(source, corner))
            banned = banned_by_rule(cells)
            lines = [format_replacement(name, replacement) for name, replacement in replacements_for(cells, banned).items()]
            results[(source, corner)] = (banned, lines)
    first = next(iter(results.values()))
    for (source, corner), result in results.items():
        if result != first:
            raise KitError(f"the {source} Liberty of {corner} gives another banned list or replacement table")
    return first


def list_header(command):
    return f"# generated by {GENERATOR} ({command}) from the kit's standard-cell Liberty; do not edit"


def write_lists(folder):
    banned, lines = derive_lists()
    folder = Path(folder)
    (folder / "banned_cells.txt").write_text("\n".join([list_header("make kit-lists")] + sorted(banned)) + "\n")
    (folder / "replacements.txt").write_text("\n".join([list_header("make kit-lists")] + lines) + "\n")
    return banned, lines


# scaled numbers

def scaled(token, factor):
    """The number of token times factor, written in the token's own style."""
    value = float(token) * factor
    if value == 0:
        return token
    if "e" in token.lower():
        mantissa, exponent = f"{value:.9e}".split("e")
        mantissa = mantissa.rstrip("0").rstrip(".")
        text = f"{mantissa}e{exponent}"
        return text.upper() if "E" in token else text
    return f"{value:.9g}"


def replace_token(line, start, end, factor):
    return line[:start] + scaled(line[start:end], factor) + line[end:]


# views

def update_liberty(source_path, target_path, banned):
    cells = read_liberty(source_path)
    missing = sorted(set(banned) - set(cells))
    if missing:
        raise KitError(f"{source_path}: no cell {', '.join(missing)}")
    marks = {cells[name].line for name in banned if not is_dont_use(cells[name])}
    lines = Path(source_path).read_text().split("\n")
    output = []
    for number, line in enumerate(lines, 1):
        output.append(line)
        if number in marks:
            output.append(DONT_USE_LINE)
    Path(target_path).write_text("\n".join(output))
    return len(marks)


SET_RC_RE = re.compile(r"^\s*(set_layer_rc|set_wire_rc)\b")
CAPACITANCE_RE = re.compile(r"-capacitance\s+(\S+)")


def update_set_rc(source_path, target_path):
    output = []
    scaled_count = 0
    for number, line in enumerate(Path(source_path).read_text().split("\n"), 1):
        command = SET_RC_RE.match(line)
        capacitance = CAPACITANCE_RE.search(line)
        if capacitance and not command:
            raise KitError(f"{source_path}:{number}: a capacitance outside set_layer_rc and set_wire_rc")
        if command and capacitance:
            if command.group(1) == "set_wire_rc":
                if not re.search(r"-(signal|clock)\b", line) or "-layer" in line:
                    raise KitError(f"{source_path}:{number}: set_wire_rc that is not an average for signals or clocks")
                factor = WIRE_RC_FACTOR
            else:
                layer = re.search(r"-layer\s+(\S+)", line)
                if not layer or layer.group(1) not in LAYER_FACTORS:
                    raise KitError(f"{source_path}:{number}: capacitance of a layer without a factor")
                factor = LAYER_FACTORS[layer.group(1)]
            line = replace_token(line, capacitance.start(1), capacitance.end(1), factor)
            scaled_count += 1
        output.append(line)
    Path(target_path).write_text("\n".join(output))
    return scaled_count


LEF_CAPACITANCE_RE = re.compile(r"^\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+(\S+)\s*;")


def update_lef(source_path, target_path):
    output = []
    layer = None
    scaled_count = 0
    for number, line in enumerate(Path(source_path).read_text().split("\n"), 1):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) == 2 and words[0] == "END" and words[1] == layer:
            layer = None
        capacitance = LEF_CAPACITANCE_RE.match(line)
        if capacitance:
            if layer not in LAYER_FACTORS:
                raise KitError(f"{source_path}:{number}: capacitance on {layer}, which has no factor")
            line = replace_token(line, capacitance.start(1), capacitance.end(1), LAYER_FACTORS[layer])
            scaled_count += 1
        elif re.search(r"\bCAPACITANCE\b", line) and not line.lstrip().startswith("#"):
            raise KitError(f"{source_path}:{number}: unread capacitance statement")
        output.append(line)
    Path(target_path).write_text("\n".join(output))
    return scaled_count


NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
RULE_LINES = [
    re.compile(r"^Extraction Rules for OpenRCX$"),
    re.compile(r"^DIAGMODEL (ON|OFF)$"),
    re.compile(r"^DensityRate .*$"),
    re.compile(r"^(END )?DensityModel \d+$"),
    re.compile(r"^WIDTH Table \d+ entries:.*$"),
]
TABLE_GROUP_RE = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$")
TABLE_RE = re.compile(r"^Metal (\d+) (RESOVER \d+|OVER \d+|UNDER \d+|DIAGUNDER \d+|OVER \d+ UNDER \d+)$")
DIST_RE = re.compile(r"^DIST count (\d+) width (" + NUMBER + r")$")
ROW_RE = re.compile(r"^(" + NUMBER + r")(\s+)(" + NUMBER + r")(\s+)(" + NUMBER + r")(\s+)(" + NUMBER + r")$")

# Rows of the capacitance tables are distance, coupling, fringe (ground or
# diagonal) and resistance. RESOVER tables hold resistance against the
# neighbours' distances and no capacitance.
CAPACITANCE_TABLES = ("OVER", "UNDER", "DIAGUNDER", "OVERUNDER")


def update_rules(source_path, target_path):
    output = []
    layer_count = None
    table = None
    rows = None
    expected_rows = None
    scaled_count = 0
    for number, line in enumerate(Path(source_path).read_text().split("\n"), 1):
        where = f"{source_path}:{number}"
        text = line.strip()
        if rows is not None:
            row = ROW_RE.match(text)
            if text == "END DIST":
                if rows != expected_rows:
                    raise KitError(f"{where}: table {table[2]} has {rows} rows, its header {expected_rows}")
                rows = None
            elif row and line == text:
                rows += 1
                if table[1] in CAPACITANCE_TABLES:
                    factor = LAYER_FACTORS[RULE_LAYERS[table[0] - 1]]
                    for group in (5, 3):
                        new = scaled(row.group(group), factor)
                        if new != row.group(group):
                            scaled_count += 1
                        line = line[:row.start(group)] + new + line[row.end(group):]
            else:
                raise KitError(f"{where}: unread line in a table: {line!r}")
            output.append(line)
            continue
        if text.startswith("LayerCount"):
            layer_count = int(text.split()[1])
            if layer_count != len(RULE_LAYERS):
                raise KitError(f"{where}: LayerCount {layer_count}, not {len(RULE_LAYERS)}")
        elif TABLE_GROUP_RE.match(text) or TABLE_RE.match(text):
            match = TABLE_GROUP_RE.match(text) or TABLE_RE.match(text)
            layer = int(match.group(1))
            if layer_count is None or not 1 <= layer <= layer_count:
                raise KitError(f"{where}: layer {layer} outside the LayerCount")
            kind = match.group(2).split()[0]
            if TABLE_RE.match(text) and "UNDER" in text.split()[4:]:
                kind = "OVERUNDER"
            table = (layer, kind, text)
        elif DIST_RE.match(text):
            if table is None:
                raise KitError(f"{where}: table without a section")
            expected_rows = int(DIST_RE.match(text).group(1))
            rows = 0
        elif text and not any(pattern.match(text) for pattern in RULE_LINES):
            raise KitError(f"{where}: unread line {line!r}")
        output.append(line)
    if rows is not None:
        raise KitError(f"{source_path}: the last table has no END DIST")
    Path(target_path).write_text("\n".join(output))
    return scaled_count


def update_views(out):
    out = Path(out)
    banned, _ = derive_lists()
    for source, (folder, subfolder) in LIBERTY_SOURCES.items():
        (out / subfolder).mkdir(parents=True, exist_ok=True)
        for corner in CORNERS:
            name = f"sg13g2_stdcell_{corner}.lib"
            marked = update_liberty(folder / name, out / subfolder / name, banned)
            print(f"{out / subfolder / name}: {marked} cells marked dont_use")
    count = update_set_rc(PLATFORM / "setRC.tcl", out / "setRC.tcl")
    print(f"{out / 'setRC.tcl'}: {count} capacitances scaled")
    count = update_lef(PLATFORM / "lef/sg13g2_tech.lef", out / "sg13g2_tech.lef")
    print(f"{out / 'sg13g2_tech.lef'}: {count} capacitances scaled")
    count = update_rules(PLATFORM / "IHP_rcx_patterns.rules", out / "IHP_rcx_patterns.rules")
    print(f"{out / 'IHP_rcx_patterns.rules'}: {count} capacitances scaled")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    views = commands.add_parser("views", help="write the updated views")
    views.add_argument("--out", required=True, help="output folder")
    lists = commands.add_parser("lists", help="write the banned list and the replacement table")
    lists.add_argument("--out", required=True, help="output folder")
    arguments = parser.parse_args()
    try:
        if arguments.command == "views":
            update_views(arguments.out)
        else:
            banned, lines = write_lists(arguments.out)
            print(f"{len(banned)} banned cells, {len(lines)} replacements written to {arguments.out}")
    except (KitError, OSError) as error:
        print(f"kit update: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
