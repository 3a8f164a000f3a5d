#!/usr/bin/env python3
"""Judge a level's layout measurements, as written by flow/common/measure.tcl, and the decap of its DEF."""

import argparse
import os
import re
import sys

NAME = r"\S+"
INT = r"\d+"
NUMBER = r"-?\d+(\.\d+)?"
TIME = r"-?\d+\.\d+|-"
YES_NO = r"yes|no"

UTILIZATION = [("cells", INT), ("cell_um2", NUMBER), ("fill", INT), ("tap", INT),
               ("macros", INT), ("macro_um2", NUMBER), ("core_um2", NUMBER),
               ("partition_um2", NUMBER), ("utilization_pct", NUMBER)]
CLOCK_ARRIVAL = [("clock", NAME), ("registers", r"port|all|macro|partition"), ("count", INT),
                 ("min_ns", TIME), ("max_ns", TIME), ("mean_ns", TIME), ("skew_ns", TIME)]

SECTIONS = {
    "inputs": [("file", NAME), ("modified", NAME)],
    "utilization floorplan": UTILIZATION,
    "utilization final": UTILIZATION,
    "hold cells": [("group", r"cells|hold_buffers|hold_other|delay_cells|spares"), ("count", INT),
                   ("area_um2", NUMBER)],
    "hold masters": [("master", NAME), ("count", INT)],
    "synchronizers": [("module", NAME), ("flops", INT), ("first_stages", INT)],
    "scan chains": [("chain", INT), ("clock", NAME), ("file_header", INT), ("file_flops", INT),
                    ("database_flops", r"\d+|broken"), ("same_order", YES_NO),
                    ("end_first_stage", YES_NO), ("end", NAME)],
    "scan flops": [("flops", INT), ("on_chains", INT), ("on_no_chain", INT)],
    "clock arrival slow": CLOCK_ARRIVAL,
    "clock arrival fast": CLOCK_ARRIVAL,
}

UTILIZATION_TOLERANCE = 1.0
HOLD_SHARE_LIMIT = 8.0
SPARE_SHARE_LIMIT = 3.0
CHAIN_LIMIT = 256


def parse(path):
    """Sections of the report as lists of rows, and the lines that could not be read."""
    sections = {}
    level = None
    commit = None
    errors = []
    with open(path) as report:
        lines = report.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    index = 0
    while index < len(lines):
        number = index + 1
        line = lines[index]
        index += 1
        if line == "":
            continue
        match = re.fullmatch(r"level (\S+)", line)
        if match and level is None:
            level = match.group(1)
            continue
        match = re.fullmatch(r"commit ([0-9a-f]{7,40})(\+modified)?", line)
        if match and commit is None:
            commit = match.group(1) + (match.group(2) or "")
            continue
        match = re.fullmatch(r"section (.+)", line)
        if not match or match.group(1) not in SECTIONS:
            errors.append(f"line {number}: {line!r}")
            continue
        name = match.group(1)
        columns = SECTIONS[name]
        if name in sections:
            errors.append(f"line {number}: section {name} given twice")
        if index >= len(lines) or lines[index].split() != [column for column, _ in columns]:
            errors.append(f"line {number + 1}: section {name} lacks its header")
            continue
        index += 1
        rows = []
        while index < len(lines) and lines[index] != "":
            fields = lines[index].split()
            if len(fields) != len(columns) or not all(
                    re.fullmatch(pattern, field) for field, (_, pattern) in zip(fields, columns)):
                errors.append(f"line {index + 1}: {lines[index]!r} in section {name}")
            else:
                rows.append(dict(zip([column for column, _ in columns], fields)))
            index += 1
        sections[name] = rows
    if level is None:
        errors.append("no level line")
    return level, commit, sections, errors


class Verdicts:
    def __init__(self):
        self.rows = []

    def add(self, passed, item, figure, limit):
        self.rows.append(("PASS" if passed else "FAIL", item, figure, limit))

    def missing(self, item, what, limit):
        self.add(False, item, f"not measured: {what}", limit)

    def failed(self):
        return sum(1 for row in self.rows if row[0] == "FAIL")

    def print(self, title):
        print(title)
        widths = [max(len(row[column]) for row in self.rows + [("verdict", "item", "figure", "limit")])
                  for column in range(3)]
        for row in [("verdict", "item", "figure", "limit")] + self.rows:
            print("  ".join(field.ljust(width) for field, width in zip(row, widths)) + "  " + row[3])


def one_row(sections, name):
    rows = sections.get(name)
    if rows is None:
        return None, f"no section {name}"
    if len(rows) != 1:
        return None, f"section {name} holds {len(rows)} rows, not one"
    return rows[0], None


def utilization(row):
    usable = float(row["core_um2"]) - float(row["partition_um2"])
    return 100.0 * (float(row["cell_um2"]) + float(row["macro_um2"])) / usable


def judge_utilization(sections, verdicts, target, frozen_core=None):
    limit = f"{target:g}% +/- {UTILIZATION_TOLERANCE:g}"
    row, problem = one_row(sections, "utilization floorplan")
    if row is None:
        verdicts.missing("utilization_floorplan", problem, limit)
    else:
        value = utilization(row)
        stated = float(row["utilization_pct"])
        where = "core outside the partitions" if float(row["partition_um2"]) > 0 else "core"
        figure = (f"{value:.2f}% ({float(row['cell_um2']):.0f} um2 cells and {float(row['macro_um2']):.0f} um2 "
                  f"macros over {float(row['core_um2']) - float(row['partition_um2']):.0f} um2 of {where})")
        if abs(value - stated) > 0.01:
            verdicts.add(False, "utilization_floorplan", f"{figure}, but the report states {stated:.2f}%", limit)
        elif abs(value - target) <= UTILIZATION_TOLERANCE + 1e-9 or frozen_core is None:
            verdicts.add(abs(value - target) <= UTILIZATION_TOLERANCE + 1e-9, "utilization_floorplan", figure, limit)
        else:
            # the outline is frozen at the one that the target gave on the kit
            # before its update, and the updated kit's cells fill it further
            usable = float(row["core_um2"]) - float(row["partition_um2"])
            frozen = abs(usable - frozen_core) <= 1.0
            verdicts.add(frozen, "utilization_floorplan",
                         f"{figure} on the updated kit, outside {limit}, in the {'' if frozen else 'changed '}frozen "
                         f"outline of {frozen_core:.0f} um2", f"{limit}, or the frozen outline")

    row, problem = one_row(sections, "utilization final")
    if row is None:
        verdicts.missing("utilization_final", problem, "none")
    else:
        value = utilization(row)
        figure = (f"{value:.2f}% ({row['cells']} cells, {row['fill']} fill and {row['tap']} tap cells "
                  f"left out)")
        verdicts.add(abs(value - float(row["utilization_pct"])) <= 0.01, "utilization_final", figure,
                     "none, recorded")


def judge_hold(sections, verdicts):
    rows = sections.get("hold cells")
    groups = {row["group"]: row for row in rows or []}
    limit = f"{HOLD_SHARE_LIMIT:g}%"
    needed = ["cells", "hold_buffers", "hold_other", "delay_cells", "spares"]
    if rows is None or sorted(groups) != sorted(needed) or len(rows) != len(needed):
        verdicts.missing("hold_share", "section hold cells incomplete", limit)
        verdicts.missing("spare_share", "section hold cells incomplete", f"{SPARE_SHARE_LIMIT:g}%")
        verdicts.missing("hold_naming", "section hold cells incomplete", "every hold* cell a buffer")
        return
    held = ["hold_buffers", "hold_other", "delay_cells"]
    area = sum(float(groups[group]["area_um2"]) for group in held)
    count = sum(int(groups[group]["count"]) for group in held)
    cells = float(groups["cells"]["area_um2"])
    share = 100.0 * area / cells if cells > 0 else float("inf")
    verdicts.add(share <= HOLD_SHARE_LIMIT, "hold_share",
                 f"{share:.2f}% ({count} cells, {area:.0f} of {cells:.0f} um2; spares, fill, decap and "
                 f"diodes left out)", limit)

    spares = float(groups["spares"]["area_um2"])
    spare_count = int(groups["spares"]["count"])
    share = 100.0 * spares / (cells + spares) if cells + spares > 0 else float("inf")
    verdicts.add(spare_count > 0 and share <= SPARE_SHARE_LIMIT, "spare_share",
                 f"{share:.2f}% ({spare_count} cells, {spares:.0f} of {cells + spares:.0f} um2)"
                 + ("" if spare_count else "; no spare cell"), f"{SPARE_SHARE_LIMIT:g}%")

    other = int(groups["hold_other"]["count"])
    masters = sections.get("hold masters")
    if masters is None:
        verdicts.missing("hold_naming", "no section hold masters", "every hold* cell a buffer")
        return
    listed = sum(int(row["count"]) for row in masters)
    named = int(groups["hold_buffers"]["count"]) + other
    names = ", ".join(f"{row['master']} {row['count']}" for row in masters) or "none"
    figure = (f"{named} hold* cells ({names}), {other} not buffers; "
              f"{groups['delay_cells']['count']} delay cells")
    verdicts.add(other == 0 and listed == named, "hold_naming", figure, "every hold* cell a buffer")


def judge_scan(sections, verdicts, synchronizers_expected):
    chains = sections.get("scan chains")
    if not chains:
        for item in ("chain_length", "chain_database", "chain_ends"):
            verdicts.missing(item, "no scan chains read", "")
    else:
        long = [row for row in chains
                if max(int(row["file_header"]), int(row["file_flops"]),
                       int(row["database_flops"]) if row["database_flops"] != "broken" else 0) > CHAIN_LIMIT]
        longest = max(max(int(row["file_flops"]), int(row["database_flops"]) if row["database_flops"] != "broken"
                          else 0) for row in chains)
        figure = f"longest {longest} flops in {len(chains)} chains"
        if long:
            figure += "; over the limit: " + ", ".join(
                f"chain {row['chain']} ({max(int(row['file_flops']), int(row['file_header']))})" for row in long)
        verdicts.add(not long, "chain_length", figure, f"{CHAIN_LIMIT} flops")

        differ = [row for row in chains
                  if row["database_flops"] != row["file_flops"] or row["file_header"] != row["file_flops"]
                  or row["same_order"] != "yes"]
        figure = f"{len(chains) - len(differ)} of {len(chains)} chains traced alike"
        if differ:
            figure += "; differ: " + ", ".join(
                f"chain {row['chain']} (file {row['file_flops']}, database {row['database_flops']})"
                for row in differ)
        verdicts.add(not differ, "chain_database", figure, "scan_chains.txt and the database agree")

        ends = [row for row in chains if row["end_first_stage"] == "yes"]
        figure = (", ".join(f"chain {row['chain']} ends on {row['end']}" for row in ends)
                  if ends else f"no chain ends on a first stage")
        verdicts.add(not ends, "chain_ends", figure, "no end on a synchronizer's first stage")

    modules = sections.get("synchronizers")
    if modules is None:
        verdicts.missing("synchronizers", "no section synchronizers", "")
    else:
        unknown = [row["module"] for row in modules if int(row["first_stages"]) == 0]
        stages = sum(int(row["first_stages"]) for row in modules)
        figure = f"{len(modules)} modules, {stages} first stages"
        if unknown:
            figure += "; no first stage found in " + ", ".join(unknown)
        if synchronizers_expected and not modules:
            figure += "; none found where the level has some"
        verdicts.add(not unknown and (modules or not synchronizers_expected), "synchronizers", figure,
                     "a first stage in every u_*sync* module")

    row, problem = one_row(sections, "scan flops")
    if row is None:
        verdicts.missing("scan_flops", problem, "every scan flop on a chain")
    else:
        verdicts.add(row["on_no_chain"] == "0" and row["flops"] == row["on_chains"], "scan_flops",
                     f"{row['on_chains']} of {row['flops']} on chains", "every scan flop on a chain")


def judge_clocks(sections, verdicts, clocks):
    for corner in ("slow", "fast"):
        rows = sections.get(f"clock arrival {corner}")
        for clock in clocks:
            found = {row["registers"]: row for row in rows or [] if row["clock"] == clock}
            for group in ("port", "all", "macro", "partition"):
                item = f"clock_{corner}_{clock}_{group}"
                row = found.get(group)
                if rows is None:
                    if group in ("port", "all"):
                        verdicts.missing(item, f"no section clock arrival {corner}", "none, recorded")
                    continue
                if row is None or row["count"] == "0" or "-" in (row["min_ns"], row["max_ns"], row["mean_ns"]):
                    if group in ("port", "all"):
                        verdicts.missing(item, f"no {group} registers on {clock}", "none, recorded")
                    continue
                low, high, mean, skew = (float(row[key]) for key in ("min_ns", "max_ns", "mean_ns", "skew_ns"))
                figure = f"{row['min_ns']} to {row['max_ns']} ns at {row['count']} pins, mean {row['mean_ns']}, skew {row['skew_ns']}"
                consistent = low <= mean <= high and abs(high - low - skew) <= 0.0015
                verdicts.add(consistent, item, figure if consistent else figure + ", which disagree",
                             "none, recorded")
        if rows is not None:
            strays = sorted({row["clock"] for row in rows} - set(clocks))
            if strays:
                verdicts.add(False, f"clock_{corner}", f"clocks not expected: {', '.join(strays)}", "")


def read_liberty_cells(path, names):
    """Area and leakage of the named cells, and the leakage unit in watts."""
    cells = {}
    unit = None
    current = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*leakage_power_unit\s*:\s*"?1(pW|nW|uW|mW)"?', line)
            if match:
                unit = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}[match.group(1)]
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                current = match.group(1) if match.group(1) in names else None
                if current:
                    cells[current] = {}
                continue
            match = re.match(r"\s*(area|cell_leakage_power)\s*:\s*([-\d.eE+]+)", line)
            if match and current and match.group(1) not in cells[current]:
                cells[current][match.group(1)] = float(match.group(2))
    return cells, unit


def read_def_masters(path):
    """Instance count by master in the COMPONENTS section of a DEF."""
    counts = {}
    inside = False
    declared = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
                continue
            if inside and line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    counts[match.group(2)] = counts.get(match.group(2), 0) + 1
    if declared is None or sum(counts.values()) != declared:
        raise ValueError(f"{path}: COMPONENTS lists {sum(counts.values())} cells where it declares {declared}")
    return counts


def judge_decap(verdicts, layout, liberty, values):
    limit = "decap in the layout, every decap cell with a stated capacitance"
    pairs = values.split()
    capacitance = {name: float(value) for name, value in zip(pairs[0::2], pairs[1::2])}
    try:
        counts = read_def_masters(layout)
        cells, unit = read_liberty_cells(liberty, set(capacitance))
    except (OSError, ValueError) as error:
        verdicts.missing("decap", str(error), limit)
        return
    unknown = [name for name in counts if "decap" in name and name not in capacitance]
    missing = [name for name in capacitance if not {"area", "cell_leakage_power"} <= set(cells.get(name, {}))]
    if unknown or missing or unit is None:
        problem = "; ".join(filter(None, [
            "no capacitance for " + ", ".join(unknown) if unknown else "",
            "not in the Liberty: " + ", ".join(missing) if missing else "",
            "no leakage unit in the Liberty" if unit is None else ""]))
        verdicts.missing("decap", problem, limit)
        return
    used = {name: counts.get(name, 0) for name in capacitance}
    total = sum(used.values())
    cap = sum(count * capacitance[name] for name, count in used.items())
    area = sum(count * cells[name]["area"] for name, count in used.items())
    leakage = sum(count * cells[name]["cell_leakage_power"] for name, count in used.items()) * unit
    figure = (", ".join(f"{count} {name}" for name, count in used.items())
              + f"; {cap:.1f} pF, {area:.0f} um2, leakage {leakage * 1e6:.2f} uW ({os.path.basename(liberty)})")
    verdicts.add(total > 0, "decap", figure, limit)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--level", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="target at the floorplan, in percent")
    parser.add_argument("--frozen-core", type=float, help="usable core area of the frozen outline, in um2")
    parser.add_argument("--clocks", required=True, help="the level's clocks, separated by spaces")
    parser.add_argument("--synchronizers", action="store_true", help="the level holds synchronizers")
    parser.add_argument("--def", dest="layout", required=True, help="the DEF that ships, for its decap")
    parser.add_argument("--liberty", required=True, help="cell Liberty for the decap cells' area and leakage")
    parser.add_argument("--decap-cells", required=True, help="decap cells and their capacitance in pF, in pairs")
    args = parser.parse_args()

    verdicts = Verdicts()
    try:
        level, commit, sections, errors = parse(args.report)
    except OSError as error:
        verdicts.add(False, "report", f"unreadable: {error}", "")
        verdicts.print(f"{args.level}: {args.report}")
        print(f"0 passed, {verdicts.failed()} failed")
        return 1

    if level != args.level:
        errors.append(f"level {level}, not {args.level}")
    missing = [name for name in SECTIONS if name not in sections]
    if missing:
        errors.append("sections missing: " + ", ".join(missing))
    verdicts.add(not errors, "report", "; ".join(errors) if errors else f"{len(sections)} sections read",
                 "every line read")
    judge_utilization(sections, verdicts, args.utilization, args.frozen_core)
    judge_hold(sections, verdicts)
    judge_scan(sections, verdicts, args.synchronizers)
    judge_clocks(sections, verdicts, args.clocks.split())
    judge_decap(verdicts, args.layout, args.liberty, args.decap_cells)

    verdicts.print(f"{args.level}: {args.report}" + (f" (commit {commit})" if commit else ""))
    failed = verdicts.failed()
    print(f"{len(verdicts.rows) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
