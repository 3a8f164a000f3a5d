#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from power import NAMED_UNITS  # noqa: E402

POINTS = {"Full rate": "full_rate", "Idle": "idle", "Sparse, low": "sparse_low", "Sparse, high": "sparse_high",
          "DMA alone": "dma", "Idle, ticks of 10 us": "tick_rate"}
CATEGORIES = {"Clock tree": "clock tree", "Clock gates": "clock gates", "Register clock pins": "register clock pins",
              "Other register": "other register power", "Logic": "logic", "SRAM": "SRAM macros"}
MODEL = {"registers' clock pins at idle (taken as constant)": ("model/clock pins at idle", "mW"),
         "the rest, clocked, no tick, no entry (P0)": ("model/P0", "mW"),
         "energy per tick (E_tick)": ("model/E_tick", "nJ"),
         "energy per entry delivered (E_entry)": ("model/E_entry", "pJ")}


def committed(commit, path):
    return subprocess.run(["git", "show", f"{commit}:{path}"], check=True, capture_output=True, text=True).stdout


def literal_table(text, title):
    # a table of the record's literal block: title, header, rows up to a blank line
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if line.strip().startswith(title):
            header = re.split(r"\s{2,}", lines[index + 1].strip())
            rows = []
            for row in lines[index + 2:]:
                if not row.strip():
                    break
                rows.append(re.split(r"\s{2,}", row.strip()))
            return header, rows
    raise ValueError(f"no table '{title}'")


def list_table(text, title):
    # an RST list-table: the header row first, one '* -' a row
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if line.startswith(".. list-table::") and line.split("::", 1)[1].strip().startswith(title):
            rows = []
            for row in lines[index + 1:]:
                if row.startswith("   * - "):
                    rows.append([row[7:].strip()])
                elif row.startswith("     - "):
                    rows[-1].append(row[7:].strip())
                elif row.strip() and not row.startswith("   :") and rows:
                    break
            return rows[0], rows[1:]
    raise ValueError(f"no list-table '{title}'")


def number(text):
    return float(text.replace(",", "").rstrip("%"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True, help="the commit of record power-1")
    parser.add_argument("--record", default="runs/power-1.rst")
    parser.add_argument("--chapter", default="doc/power.rst")
    parser.add_argument("--label", default="release 1.2")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    record = committed(args.commit, args.record)
    chapter = committed(args.commit, args.chapter)
    figures = []

    def add(point, level, figure, value, unit="mW"):
        figures.append((point, level, figure, value, unit))

    # totals by level, three decimals
    header, rows = literal_table(record, "Power at the typical corner (mW)")
    totals = {}
    for row in rows:
        point = row[0]
        totals[point] = {"block": number(row[1]), "top": number(row[2]), "quadrant": number(row[3])}
        for level, value in totals[point].items():
            add(point, level, "total", value)
        for scope, value in zip(header[4:], row[4:]):
            add(point, scope, "total", number(value))

    # clock pins behind a gate and clocked always, full rate and idle
    _, rows = literal_table(record, "Clock network at full rate and idle")
    for scope, point, _, _, gated, ungated, _ in rows:
        add(point, scope, "clock pins/behind a gate", number(gated))
        add(point, scope, "clock pins/clocked always", number(ungated))

    # leakage by class at each corner, idle
    for level, title in (("top", "Leakage by cell class, top"), ("quadrant", "Leakage by cell class, quadrant")):
        header, rows = literal_table(record, title)
        for row in rows:
            corner = row[0]
            for name, value in zip(header[1:-1], row[1:-1]):
                add("idle", level, f"leakage/{corner}/{name}", number(value), "uW")
            add("idle", level, f"leakage/{corner}", number(row[-1]), "uW")

    # energy model
    _, rows = literal_table(record, "Power model")
    for term, value in rows:
        if term in MODEL:
            figure, unit = MODEL[term]
            add("-", "block", figure, number(value.split()[0]), unit)
        elif term == "sparse_low: increment over idle, model / simulated":
            model, simulated = value.split()[0], value.split()[2]
            add("-", "block", "model/sparse_low increment, model", number(model), "uW")
            add("-", "block", "model/sparse_low increment, simulated", number(simulated), "uW")
        elif term == "sparse_low: whole block, model / simulated":
            add("-", "block", "model/sparse_low total, model", number(value.split()[0]))

    # recovery estimates
    header, rows = literal_table(record, "Recovery: estimated saving")
    for row in rows:
        for point, value in zip(header[1:], row[1:]):
            add(point, "block", f"recovery/{row[0]}", number(value), "uW")

    # categories and units, two decimals, from the chapter's tables of the same run
    categories = {}
    leakage = {}
    for level, title in (("top", "By category, top's own cells"), ("quadrant", "By category, one quadrant")):
        header, rows = list_table(chapter, title)
        for row in rows:
            point = POINTS[row[0]]
            for name, value in zip(header[1:], row[1:]):
                if name.startswith("Leakage"):
                    leakage[point, level] = number(value) / 1e3
                    add(point, level, "leakage", number(value) / 1e3)
                else:
                    categories[point, level, CATEGORIES[name]] = number(value)
                    add(point, level, f"category/{CATEGORIES[name]}", number(value))
    for (point, level, name), value in list(categories.items()):
        if level == "top":
            add(point, "block", f"category/{name}", value + 4 * categories[point, "quadrant", name])
    for (point, level), value in list(leakage.items()):
        if level == "top":
            add(point, "block", "leakage", value + 4 * leakage[point, "quadrant"])
    for level, title in (("top", "By unit, top"), ("quadrant", "By unit, one quadrant")):
        header, rows = list_table(chapter, title)
        for row in rows:
            point = POINTS[row[0]]
            named = 0.0
            for name, value in zip(header[1:], row[1:]):
                unit = name[0].lower() + name[1:] if not name.startswith("DMA") else name
                add(point, level, f"unit/{unit}", number(value))
                if unit in NAMED_UNITS[level]:
                    named += number(value)
            if "Rest" not in header:
                add(point, level, "unit/rest", totals[point][level] - named)

    # clock-gating coverage
    _, rows = list_table(chapter, "Registers behind a clock gate")
    for row in rows:
        if row[1].startswith("all"):
            level = row[0].lower()
            add("-", level, "coverage", number(row[4]), "%")
            add("-", level, "registers", number(row[2]), "count")
            add("-", level, "behind a gate", number(row[3]), "count")

    lines = [f"# generated by scripts/power_reference.py from record power-1 and the Power chapter as committed "
             f"with it ({args.commit}); do not edit",
             "source\tpoint\tlevel\tfigure\tvalue\tunit"]
    lines += [f"{args.label}\t{point}\t{level}\t{figure}\t{value:.6g}\t{unit}" for point, level, figure, value, unit in figures]
    args.output.write_text("\n".join(lines) + "\n")
    print(f"power_reference: {len(figures)} figures of {args.label} written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
