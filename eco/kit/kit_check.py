#!/usr/bin/env python3
"""Compare the updated kit views with the installed kit, line by line."""

import argparse
import itertools
import re
import sys
from pathlib import Path

import kit_update as kit

# the update's factors, restated here so that a slip in the writer's own
# table shows up as a failure
FACTORS = {
    "Metal1": 1.15,
    "Metal2": 1.15,
    "Metal3": 1.15,
    "Metal4": 1.15,
    "Metal5": 1.15,
    "TopMetal1": 1.10,
    "TopMetal2": 1.10,
}
WIRE_FACTOR = 1.15
RULE_LAYER_NAMES = {1: "Metal1", 2: "Metal2", 3: "Metal3", 4: "Metal4", 5: "Metal5", 6: "TopMetal1", 7: "TopMetal2"}
TOLERANCE = 1e-7


class Report:
    def __init__(self):
        self.items = []

    def add(self, item, passed, detail):
        self.items.append((item, passed, detail))

    def print(self):
        for item, passed, detail in self.items:
            print(f"{'PASS' if passed else 'FAIL'} {item} {detail}")
        failed = sum(1 for _, passed, _ in self.items if not passed)
        print(f"{len(self.items) - failed} passed, {failed} failed")
        return failed


def close(value, expected):
    return abs(value - expected) <= TOLERANCE * max(abs(expected), 1e-30)


def read_lines(path):
    return Path(path).read_text().split("\n")


def numbers_match(kit_token, built_token, factor):
    try:
        return close(float(built_token), float(kit_token) * factor)
    except ValueError:
        return False


# liberty

CELL_RE = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
DONT_USE_RE = re.compile(r"^\s*dont_use\s*:\s*true\s*;?\s*$")


def check_liberty(report, source, corner, built_path, banned):
    item = f"liberty/{source}/{corner}"
    kit_lines = read_lines(kit.liberty_path(source, corner))
    built_lines = read_lines(built_path)
    kit_marked = set()
    cell = None
    for line in kit_lines:
        match = CELL_RE.match(line)
        if match:
            cell = match.group(1)
        elif DONT_USE_RE.match(line) and cell:
            kit_marked.add(cell)
    cells = {match.group(1) for match in map(CELL_RE.match, kit_lines) if match}

    added = []
    strays = []
    cell = None
    built_index = 0
    for kit_line in kit_lines:
        while built_index < len(built_lines) and built_lines[built_index] != kit_line and DONT_USE_RE.match(built_lines[built_index]):
            added.append(cell)
            built_index += 1
        if built_index >= len(built_lines) or built_lines[built_index] != kit_line:
            strays.append(built_index + 1)
            break
        match = CELL_RE.match(kit_line)
        if match:
            cell = match.group(1)
        built_index += 1
    if built_index < len(built_lines) and not strays:
        strays.append(built_index + 1)

    expected = set(banned) - kit_marked
    failures = []
    for name in sorted(set(added) | expected | (set(banned) - cells)):
        if name not in cells:
            report.add(f"{item}/{name}", False, "banned, but not in the kit's Liberty")
        elif name not in banned:
            report.add(f"{item}/{name}", False, "marked dont_use, but not banned")
        elif added.count(name) != 1:
            report.add(f"{item}/{name}", False, f"banned, marked {added.count(name)} times")
        else:
            continue
        failures.append(name)
    if strays:
        report.add(f"{item}/lines", False, f"line {strays[0]} of {built_path} differs from the kit's Liberty by more than a dont_use mark")
    if failures or strays or None in added:
        report.add(item, False, f"{len(failures)} cells marked wrongly, {len(strays)} stray changes")
    else:
        report.add(item, True, f"{len(added)} cells marked dont_use ({', '.join(sorted(added))}), "
                   f"{len(kit_marked & set(banned))} banned cells marked in the kit already, "
                   f"{len(kit_marked)} kit marks kept, every other line unchanged")


# routing RC

def check_set_rc(report, built_path):
    kit_lines = read_lines(kit.PLATFORM / "setRC.tcl")
    built_lines = read_lines(built_path)
    if len(kit_lines) != len(built_lines):
        report.add("setrc/lines", False, f"{len(built_lines)} lines against the kit's {len(kit_lines)}")
        return
    stray = []
    for number, (kit_line, built_line) in enumerate(zip(kit_lines, built_lines), 1):
        kit_words = kit_line.split()
        built_words = built_line.split()
        if "-capacitance" not in kit_words:
            if kit_line != built_line:
                stray.append(number)
            continue
        position = kit_words.index("-capacitance") + 1
        if kit_words[0] == "set_wire_rc":
            item = "setrc/wire_" + ("signal" if "-signal" in kit_words else "clock" if "-clock" in kit_words else "other")
            factor = WIRE_FACTOR if item != "setrc/wire_other" else None
        else:
            layer = kit_words[kit_words.index("-layer") + 1] if "-layer" in kit_words else "?"
            item = f"setrc/{layer}"
            factor = FACTORS.get(layer)
        same_shape = len(kit_words) == len(built_words) and all(
            kit_word == built_word for index, (kit_word, built_word) in enumerate(zip(kit_words, built_words)) if index != position)
        if factor is None:
            report.add(item, False, f"line {number}: a capacitance without a factor")
        elif not same_shape:
            report.add(item, False, f"line {number}: more than the capacitance changed")
        elif not numbers_match(kit_words[position], built_words[position], factor):
            report.add(item, False, f"line {number}: {built_words[position]} against {kit_words[position]} x {factor}")
        else:
            report.add(item, True, f"{kit_words[position]} x {factor} = {built_words[position]}")
    report.add("setrc/lines", not stray, "every other line unchanged" if not stray else f"lines {stray} changed")


def check_lef(report, built_path):
    kit_lines = read_lines(kit.PLATFORM / "lef/sg13g2_tech.lef")
    built_lines = read_lines(built_path)
    if len(kit_lines) != len(built_lines):
        report.add("lef/lines", False, f"{len(built_lines)} lines against the kit's {len(kit_lines)}")
        return
    layer = None
    found = {}
    stray = []
    for number, (kit_line, built_line) in enumerate(zip(kit_lines, built_lines), 1):
        kit_words = kit_line.split()
        built_words = built_line.split()
        if kit_words[:1] == ["LAYER"]:
            layer = kit_words[1]
        if kit_words[:2] == ["CAPACITANCE", "CPERSQDIST"] or kit_words[:1] == ["EDGECAPACITANCE"]:
            position = 2 if kit_words[0] == "CAPACITANCE" else 1
            factor = FACTORS.get(layer)
            shape = len(kit_words) == len(built_words) and all(
                a == b for index, (a, b) in enumerate(zip(kit_words, built_words)) if index != position)
            ok = factor is not None and shape and numbers_match(kit_words[position], built_words[position], factor)
            found.setdefault(layer, []).append((ok, f"{kit_words[0]} {kit_words[position]} x {factor} = {built_words[position] if shape else '?'}"))
        elif kit_line != built_line:
            stray.append(number)
    for layer in FACTORS:
        values = found.pop(layer, [])
        if len(values) != 2:
            report.add(f"lef/{layer}", False, f"{len(values)} capacitance values, expected CPERSQDIST and EDGECAPACITANCE")
        else:
            report.add(f"lef/{layer}", all(ok for ok, _ in values), ", ".join(text for _, text in values))
    for layer, values in found.items():
        report.add(f"lef/{layer}", False, "capacitance on a layer without a factor")
    report.add("lef/lines", not stray, "every other line unchanged" if not stray else f"lines {stray[:5]} changed")


# extraction rules

def check_rules(report, built_path):
    kit_lines = read_lines(kit.PLATFORM / "IHP_rcx_patterns.rules")
    built_lines = read_lines(built_path)
    if len(kit_lines) != len(built_lines):
        report.add("rules/lines", False, f"{len(built_lines)} lines against the kit's {len(kit_lines)}")
        return
    if "LayerCount 7" not in kit_lines:
        report.add("rules/lines", False, "the kit's rules do not give LayerCount 7")
        return
    tables = {}
    order = []
    table = None
    in_rows = False
    stray = []
    for number, (kit_line, built_line) in enumerate(zip(kit_lines, built_lines), 1):
        words = kit_line.split()
        if words[:1] == ["Metal"] and len(words) >= 4:
            table = "Metal_" + "_".join(words[1:])
            layer = RULE_LAYER_NAMES.get(int(words[1]))
            factor = None if words[2] == "RESOVER" else FACTORS.get(layer)
            tables[table] = {"factor": factor, "layer": layer, "rows": 0, "scaled": 0, "bad": []}
            order.append(table)
        if words[:1] == ["DIST"]:
            in_rows = True
        elif words == ["END", "DIST"]:
            in_rows = False
        elif in_rows:
            built_words = built_line.split()
            entry = tables[table]
            entry["rows"] += 1
            if len(words) != 4 or len(built_words) != 4 or words[0] != built_words[0] or words[3] != built_words[3]:
                entry["bad"].append(f"line {number}: distance or resistance changed")
                continue
            factor = entry["factor"] if entry["factor"] is not None else 1.0
            for column in (1, 2):
                if entry["factor"] is None and words[column] != built_words[column]:
                    entry["bad"].append(f"line {number}: column {column + 1} of a resistance table changed")
                elif not numbers_match(words[column], built_words[column], factor):
                    entry["bad"].append(f"line {number}: column {column + 1} {built_words[column]} against {words[column]} x {factor}")
                elif float(words[column]) != 0 and entry["factor"] is not None:
                    entry["scaled"] += 1
            continue
        if kit_line != built_line:
            stray.append(number)
    for table in order:
        entry = tables[table]
        if entry["factor"] is None and table.split("_")[2] != "RESOVER":
            report.add(f"rules/{table}", False, f"layer {entry['layer']} has no factor")
        elif entry["bad"]:
            report.add(f"rules/{table}", False, "; ".join(entry["bad"][:3]))
        elif entry["factor"] is None:
            report.add(f"rules/{table}", True, f"{entry['rows']} rows of resistance, unchanged")
        else:
            report.add(f"rules/{table}", True, f"{entry['rows']} rows, {entry['scaled']} coupling and fringe values "
                       f"x {entry['factor']} ({entry['layer']})")
    report.add("rules/lines", not stray, "every other line unchanged" if not stray else f"lines {stray[:5]} changed")


# banned list and replacements

def committed(path):
    lines = read_lines(path)
    header = lines[0] if lines else ""
    return header, [line for line in lines[1:] if line.strip()]


def check_lists(report, lists_folder, built_folder):
    banned_header, banned = committed(lists_folder / "banned_cells.txt")
    replacement_header, replacements = committed(lists_folder / "replacements.txt")
    for item, header in (("banned-list", banned_header), ("replacements", replacement_header)):
        if not header.startswith(f"# generated by {kit.GENERATOR}"):
            report.add(f"{item}/header", False, "the first line does not name its generator")

    rule_banned, rule_lines = kit.derive_lists()
    report.add("banned-list", sorted(rule_banned) == banned,
               f"{len(banned)} committed, {len(rule_banned)} by rule now" +
               ("" if sorted(rule_banned) == banned else f": differs in {sorted(set(banned) ^ set(rule_banned))}"))
    report.add("replacements", rule_lines == replacements,
               f"{len(replacements)} committed lines, {len(rule_lines)} by rule now")

    built_cells = []
    for source, (folder, subfolder) in kit.LIBERTY_SOURCES.items():
        for corner in kit.CORNERS:
            built_cells.append(kit.read_liberty(built_folder / subfolder / f"sg13g2_stdcell_{corner}.lib"))
    cells = built_cells[0]
    listed = set()
    for line in replacements:
        name, _, rest = line.partition(" ")
        listed.add(name)
        parts = re.findall(r"(\w+)\(([^)]*)\)", rest)
        try:
            check_replacement(name, parts, cells, built_cells, set(banned))
            report.add(f"replacement/{name}", True, f"{' + '.join(cell for cell, _ in parts)}, same function, none marked dont_use")
        except kit.KitError as error:
            report.add(f"replacement/{name}", False, str(error))
    for name in sorted(set(banned) - listed):
        report.add(f"replacement/{name}", False, "banned, without a replacement")


def check_replacement(name, parts, cells, built_cells, banned):
    if name not in banned:
        raise kit.KitError("not a banned cell")
    if not parts:
        raise kit.KitError("no replacement cell")
    for cell, _ in parts:
        if cell in banned or any(cell not in library or kit.is_dont_use(library[cell]) for library in built_cells):
            raise kit.KitError(f"{cell} is banned, missing or marked dont_use")
    original = cells[name]
    maps = [(cell, dict(pair.split("=") for pair in pins.split(","))) for cell, pins in parts]
    if original.children("ff"):
        cell, mapping = maps[0]
        if len(maps) != 1 or any(pin != net for pin, net in mapping.items()):
            raise kit.KitError("a flop is replaced by one flop with the same pins")
        if kit.state_digest(cells[cell]) != kit.state_digest(original):
            raise kit.KitError(f"{cell} differs in its pins or state groups")
        return
    logic = kit.logic_of(original)
    if logic is None:
        raise kit.KitError("neither a flop nor single-output logic")
    outputs = {}
    for cell, mapping in maps:
        replacement = kit.logic_of(cells[cell])
        if replacement is None or set(mapping) != set(replacement.inputs) | {replacement.output}:
            raise kit.KitError(f"{cell}: pins do not match its Liberty")
    for bits in itertools.product((False, True), repeat=len(logic.inputs)):
        values = dict(zip(logic.inputs, bits))
        nets = dict(values)
        pending = list(maps)
        while pending:
            progress = False
            for cell, mapping in list(pending):
                replacement = kit.logic_of(cells[cell])
                if all(mapping[pin] in nets for pin in replacement.inputs):
                    nets[mapping[replacement.output]] = replacement.value({pin: nets[mapping[pin]] for pin in replacement.inputs})
                    pending.remove((cell, mapping))
                    progress = True
            if not progress:
                raise kit.KitError("the replacement cells do not form a tree from the banned cell's inputs")
        outputs[bits] = nets.get(logic.output)
        if outputs[bits] != logic.value(values):
            raise kit.KitError(f"differs from {name} at {values}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--built", required=True, help="folder of the updated views")
    parser.add_argument("--lists", required=True, help="folder of the committed banned list and replacement table")
    arguments = parser.parse_args()
    built = Path(arguments.built)
    report = Report()
    try:
        _, banned = committed(Path(arguments.lists) / "banned_cells.txt")
        for source, (folder, subfolder) in kit.LIBERTY_SOURCES.items():
            for corner in kit.CORNERS:
                check_liberty(report, source, corner, built / subfolder / f"sg13g2_stdcell_{corner}.lib", banned)
        check_set_rc(report, built / "setRC.tcl")
        check_lef(report, built / "sg13g2_tech.lef")
        check_rules(report, built / "IHP_rcx_patterns.rules")
        check_lists(report, Path(arguments.lists), built)
    except (kit.KitError, OSError, ValueError, IndexError, KeyError) as error:
        report.add("read", False, f"{type(error).__name__}: {error}")
    return 1 if report.print() else 0


if __name__ == "__main__":
    sys.exit(main())
