#!/usr/bin/env python3

import argparse
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

VIEWS = ("flat", "top", "quadrant")
CHECKS = ("setup", "hold")
CROSSING_PATHS = 10

# fields of each section of a session's report, and the views that write it
SECTIONS = {
    "clocks": (2, VIEWS),
    "unannotated": (2, VIEWS),
    "totals": (2, VIEWS),
    "endpoints": (4, VIEWS),
    "crossing": (5, ("flat",)),
    "edges": (3, ("top", "quadrant")),
    "arrival": (3, VIEWS),
}

# the timer's messages on parasitics whose names match nothing in the netlist
SPEF_MISMATCH = re.compile(r"\[WARNING STA-16\d\d\].*\.spef")


class ReportError(Exception):
    pass


def number(text):
    if text in ("INF", "inf"):
        return math.inf
    if text in ("-INF", "-inf"):
        return -math.inf
    return float(text)


def read_session(runs, name, view, mode, corner):
    report = runs / f"{name}.txt"
    log = runs / f"{name}.log"
    if not log.exists():
        raise ReportError(f"{log} is missing")
    log_lines = log.read_text(errors="replace").splitlines()
    status = log_lines[-1] if log_lines else ""
    if status != "exit 0":
        raise ReportError(f"the router ended with '{status or 'no status'}', see {log}")
    errors = [line for line in log_lines if line.startswith("[ERROR") or line.startswith("Error")]
    if errors:
        raise ReportError(f"{errors[0]} ({log})")
    if not report.exists():
        raise ReportError(f"{report} is missing")

    lines = report.read_text().splitlines()
    if not lines or lines[0].split() != ["session", view, mode, corner]:
        raise ReportError(f"{report} does not start with 'session {view} {mode} {corner}'")
    if lines[-1] != "end session":
        raise ReportError(f"{report} stops before 'end session'")
    sections = {}
    current = None
    for line_number, line in enumerate(lines[1:-1], start=2):
        if current is None:
            match = re.fullmatch(r"begin (\w+)", line)
            if not match or match.group(1) not in SECTIONS or match.group(1) in sections:
                raise ReportError(f"{report}:{line_number}: unexpected line '{line}'")
            current = match.group(1)
            sections[current] = []
        elif line == f"end {current}":
            current = None
        else:
            fields = line.split("\t")
            if len(fields) != SECTIONS[current][0]:
                raise ReportError(f"{report}:{line_number}: '{line}' does not have {SECTIONS[current][0]} fields")
            sections[current].append(fields)
    if current is not None:
        raise ReportError(f"{report}: section {current} has no end")
    for section, (_, views) in SECTIONS.items():
        if view in views and section not in sections:
            raise ReportError(f"{report}: section {section} is missing")

    try:
        session = {
            "clocks": {name_: number(period) for name_, period in sections["clocks"]},
            "unannotated": [(pin, int(loads)) for pin, loads in sections["unannotated"]],
            "totals": {check: int(count) for check, count in sections["totals"]},
            "endpoints": [(check, group, number(slack), pin) for check, group, slack, pin in sections["endpoints"]],
            "crossing": [(check, number(slack), start, end, edges.split(",") if edges else [])
                         for check, slack, start, end, edges in sections.get("crossing", [])],
            "edges": {pin: (number(setup), number(hold)) for pin, setup, hold in sections.get("edges", [])},
            "arrival": [(pin, None if early == "---" else float(early), None if late == "---" else float(late))
                        for pin, early, late in sections["arrival"]],
        }
    except ValueError as error:
        raise ReportError(f"{report}: {error}")
    session["spef_mismatches"] = sum(1 for line in log_lines if SPEF_MISMATCH.search(line))
    return session


def region(pin, blocks):
    head = pin.split("/", 1)[0]
    return head if head in blocks and "/" in pin else "top"


def summary(endpoints, check, keep=lambda pin: True):
    groups = defaultdict(lambda: [math.inf, 0.0, 0, 0])
    for check_, group, slack, pin in endpoints:
        if check_ != check or not keep(pin):
            continue
        figures = groups[group]
        figures[0] = min(figures[0], slack)
        figures[3] += 1
        if slack < 0:
            figures[1] += slack
            figures[2] += 1
    return dict(groups)


def figure(value):
    return "-" if value is None else f"{value:.3f}"


def table(title, header, rows):
    print(title)
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    numeric = [all(re.fullmatch(r"[-+]?[0-9.,]*|-", str(row[i])) for row in rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).rjust(width) if numeric[i] else str(cell).ljust(width)
                                for i, (cell, width) in enumerate(zip(row, widths))).rstrip())
    print()


def item_name(*parts):
    return "/".join(part.replace(" ", "_") for part in parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", type=Path, required=True)
    parser.add_argument("--set", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limits", type=Path, required=True)
    parser.add_argument("--inputs", type=Path, required=True)
    parser.add_argument("--blocks", nargs="+", required=True)
    args = parser.parse_args()

    results = []

    def judge(name, passed, text):
        results.append((name, passed, text))

    corner_names = {}
    try:
        limits = tomllib.loads(args.limits.read_text())
        for corner in limits["corner"]:
            corner_names[corner["role"]] = f"{corner['name']}, RC {corner['rc']}"
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        judge("limits", False, f"corners could not be read from {args.limits}: {error}")

    try:
        inputs = args.inputs.read_text().splitlines()
        print("inputs read (file, date, bytes)")
        for line in inputs:
            print(f"  {line}")
        print()
        judge("inputs", bool(inputs), f"{len(inputs)} lines in {args.inputs}")
    except OSError as error:
        judge("inputs", False, str(error))

    sessions = {}
    for mode in args.modes:
        for corner in args.corners:
            for view in VIEWS:
                name = f"{args.set}_{view}_{mode}_{corner}"
                try:
                    sessions[view, mode, corner] = read_session(args.runs, name, view, mode, corner)
                    judge(item_name("run", view, mode, corner), True, "report complete")
                except ReportError as error:
                    judge(item_name("run", view, mode, corner), False, str(error))

    blocks = set(args.blocks)
    for mode in args.modes:
        for corner in args.corners:
            print(f"== mode {mode}, corner {corner} ({corner_names.get(corner, 'not in the limits')})\n")
            flat = sessions.get(("flat", mode, corner))
            top = sessions.get(("top", mode, corner))
            quadrant = sessions.get(("quadrant", mode, corner))

            for view in VIEWS:
                session = sessions.get((view, mode, corner))
                if session is None:
                    continue
                loaded = [pin for pin, loads in session["unannotated"] if loads > 0]
                text = (f"{session['spef_mismatches']} names in the parasitics unmatched, "
                        f"{len(session['unannotated'])} drivers without parasitics, {len(loaded)} of them with loads")
                if loaded:
                    text += f" (first {loaded[0]})"
                judge(item_name("parasitics", view, mode, corner), not loaded and not session["spef_mismatches"], text)

            if flat is None:
                continue

            # every endpoint in some group
            for check in CHECKS:
                found = {(group, pin) for check_, group, _, pin in flat["endpoints"] if check_ == check}
                total = flat["totals"].get(check)
                judge(item_name("endpoints", check, mode, corner), total == len(found),
                      f"{len(found)} endpoints by path group, against {total} timed")

            # flat figures by group, judged
            for check in CHECKS:
                groups = summary(flat["endpoints"], check)
                for clock in flat["clocks"]:
                    if clock not in groups:
                        judge(item_name(check, mode, corner, clock), False, "no endpoint timed")
                rows = []
                for group, (wns, tns, failing, count) in sorted(groups.items()):
                    rows.append([group, f"{wns:.3f}", f"{tns:.3f}", failing, count])
                    judge(item_name(check, mode, corner, group), wns >= 0,
                          f"WNS {wns:.3f} ns, TNS {tns:.3f} ns, {failing} of {count} endpoints failing")
                table(f"{check}, flat", ["group", "WNS ns", "TNS ns", "failing", "endpoints"], rows)

            # flat against each level's own result
            for check in CHECKS:
                if top is None or quadrant is None:
                    continue
                top_own = summary(top["endpoints"], check, lambda pin: region(pin, blocks) == "top")
                flat_top = summary(flat["endpoints"], check, lambda pin: region(pin, blocks) == "top")
                quadrant_own = summary(quadrant["endpoints"], check)
                flat_blocks = {block: summary(flat["endpoints"], check, lambda pin, block=block: region(pin, blocks) == block)
                               for block in args.blocks}
                rows = []
                for group in sorted(set(top_own) | set(flat_top)):
                    alone = top_own.get(group)
                    merged = flat_top.get(group)
                    rows.append(["top", group, figure(alone and alone[0]), figure(merged and merged[0]),
                                 alone[2] if alone else "-", merged[2] if merged else "-"])
                for group in sorted(set(quadrant_own) | {g for s in flat_blocks.values() for g in s}):
                    alone = quadrant_own.get(group)
                    for block in args.blocks:
                        merged = flat_blocks[block].get(group)
                        rows.append([block, group, figure(alone and alone[0]), figure(merged and merged[0]),
                                     alone[2] if alone else "-", merged[2] if merged else "-"])
                table(f"{check} WNS and failing endpoints, level alone against flat",
                      ["region", "group", "alone ns", "flat ns", "failing alone", "failing flat"], rows)

            # worst paths across a quadrant's edge, with the slack at the same
            # pin of the top with views and the port of the quadrant alone
            for check in CHECKS:
                paths = sorted((path for path in flat["crossing"] if path[0] == check), key=lambda path: path[1])
                paths = paths[:CROSSING_PATHS]
                side = 0 if check == "setup" else 1
                rows = []
                for _, slack, start, end, edges in paths:
                    at_top = [top["edges"].get(edge, (None, None))[side] if top else None for edge in edges]
                    at_block = [quadrant["edges"].get(edge.split("/", 1)[1], (None, None))[side] if quadrant else None
                                for edge in edges]
                    rows.append([f"{slack:.3f}", ",".join(edges) or "-",
                                 ",".join(figure(value) for value in at_top), ",".join(figure(value) for value in at_block),
                                 start, end])
                judge(item_name("crossing", check, mode, corner), bool(paths),
                      f"{len(paths)} paths across a quadrant edge, worst {figure(paths[0][1]) if paths else '-'} ns")
                table(f"{check}, ten worst paths across a quadrant edge",
                      ["flat ns", "edge", "top ns", "quadrant ns", "startpoint", "endpoint"], rows)

            # DR-8: clk arrival, midway between early and late
            arrival = defaultdict(list)
            unread = []
            for pin, early, late in flat["arrival"]:
                if early is None or late is None:
                    unread.append(pin)
                else:
                    arrival[region(pin, blocks)].append(((early + late) / 2, early, late))
            missing = [name for name in ["top"] + args.blocks if not arrival.get(name)]
            if missing or unread:
                text = f"no clk arrival at the registers of {', '.join(missing)}" if missing else \
                    f"no rising clk arrival at {len(unread)} registers (first {unread[0]})"
                judge(item_name("arrival", mode, corner), False, text)
                continue
            top_mean = sum(mid for mid, _, _ in arrival["top"]) / len(arrival["top"])
            rows = []
            for name in ["top"] + args.blocks:
                values = arrival[name]
                mean = sum(mid for mid, _, _ in values) / len(values)
                rows.append([name, len(values), f"{mean:.3f}", f"{mean - top_mean:+.3f}",
                             f"{min(early for _, early, _ in values):.3f}", f"{max(late for _, _, late in values):.3f}"])
            judge(item_name("arrival", mode, corner), True, f"measured at {sum(len(v) for v in arrival.values())} registers")
            table("clk arrival at the registers (DR-8)",
                  ["registers", "count", "mean ns", "to top mean", "earliest ns", "latest ns"], rows)
            if top:
                pins = [(pin, early, late) for pin, early, late in top["arrival"] if pin.endswith("/clk")]
                if pins:
                    table("clk arrival at the quadrant clock pins, top with views",
                          ["pin", "early ns", "late ns"], [[pin, figure(early), figure(late)] for pin, early, late in pins])
            if quadrant:
                own = [(early + late) / 2 for _, early, late in quadrant["arrival"] if early is not None and late is not None]
                if own:
                    print(f"quadrant alone: mean clk arrival {sum(own) / len(own):.3f} ns at {len(own)} registers\n")

    failed = 0
    for name, passed, text in results:
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
    print(f"{len(results) - failed} of {len(results)} items pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
