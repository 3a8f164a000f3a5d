#!/usr/bin/env python3
"""Clock insertion delay and skew of each level against a reference."""

import argparse
import sys
from pathlib import Path

LEVELS = ["quadrant", "spike_router"]
CORNERS = ["slow", "fast"]
FIELDS = ["count", "min_ns", "max_ns", "mean_ns", "skew_ns"]


def arrival_rows(path, corner):
    lines = Path(path).read_text().splitlines()
    title = f"section clock arrival {corner}"
    if title not in lines:
        raise SystemExit(f"clock: {path} has no '{title}'")
    start = lines.index(title) + 1
    if lines[start].split() != ["clock", "registers"] + FIELDS:
        raise SystemExit(f"clock: {path}: unexpected header '{lines[start]}'")
    rows = {}
    for line in lines[start + 1:]:
        words = line.split()
        if not words or words[0] == "section":
            break
        if len(words) != 2 + len(FIELDS):
            raise SystemExit(f"clock: {path}: unreadable line '{line}'")
        rows[(words[0], words[1])] = dict(zip(FIELDS, words[2:]))
    if not rows:
        raise SystemExit(f"clock: {path}: no rows under '{title}'")
    return rows


def extract(folders):
    print("# clock arrival at the registers, from make measure; written by scripts/clock_compare.py --extract")
    print("level corner clock registers " + " ".join(FIELDS))
    for level, folder in zip(LEVELS, folders):
        for corner in CORNERS:
            for (clock, group), row in arrival_rows(Path(folder) / level / f"{corner}.txt", corner).items():
                print(level, corner, clock, group, *[row[field] for field in FIELDS])


def read_reference(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or line.startswith("level "):
            continue
        words = line.split()
        if len(words) != 4 + len(FIELDS):
            raise SystemExit(f"clock: {path}: unreadable line '{line}'")
        rows[tuple(words[:4])] = dict(zip(FIELDS, words[4:]))
    return rows


def compare(folder, reference_path):
    reference = read_reference(reference_path)
    print("level         corner  clock    registers   insertion_ns (ref)   skew_ns (ref)   registers (ref)")
    missing = 0
    for level in LEVELS:
        for corner in CORNERS:
            rows = arrival_rows(Path(folder) / level / f"{corner}.txt", corner)
            for (clock, group), row in rows.items():
                ref = reference.get((level, corner, clock, group))
                if ref is None:
                    missing += 1
                    ref = {field: "-" for field in FIELDS}
                print(f"{level:13} {corner:7} {clock:8} {group:10} {row['mean_ns']:>7} ({ref['mean_ns']:>6})"
                      f"     {row['skew_ns']:>6} ({ref['skew_ns']:>6})   {row['count']:>6} ({ref['count']:>5})")
    return missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--extract", nargs=2, metavar=("QUADRANT_MEASURE", "TOP_MEASURE"),
                        help="measure folders of each level, written as a reference")
    parser.add_argument("--measure", help="measure folder of this build")
    parser.add_argument("--reference", help="a reference written by --extract")
    args = parser.parse_args()
    if args.extract:
        extract(args.extract)
        return 0
    if not (args.measure and args.reference):
        parser.error("give --measure and --reference, or --extract")
    missing = compare(args.measure, args.reference)
    if missing:
        print(f"note: {missing} rows have no reference row")
    return 0


if __name__ == "__main__":
    sys.exit(main())
