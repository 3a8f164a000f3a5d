#!/usr/bin/env python3
"""Count the violations of an antenna report (.lyrdb) per rule."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c"]
         + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
         + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"]
         + ["Ant.g", "Ant.h", "Ant.i"])

GEOMETRY = re.compile(r"(polygon|box|edge|edge-pair|path): *\((.*)\)")
POINT = re.compile(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)")
PROPERTY = re.compile(r"\[#(\w+)\] *float: *(\S+)")

# the deck's names of the cumulative ratio that each rule compares
SUMS = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
                         "sum_m1_tm1", "sum_m1_tm2"]))
SUMS.update(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))


def unquote(name):
    name = (name or "").strip()
    if len(name) >= 2 and name[0] == name[-1] == "'":
        name = name[1:-1]
    return name


def marker(rule, values):
    """Centre of the marker's box in um, and the ratio that the rule compares
    with the largest single-layer term, as text."""
    centre = None
    ratios = {}
    for value in values:
        text = "".join(value.itertext()).strip()
        match = GEOMETRY.match(text)
        if match and centre is None:
            points = [(float(x), float(y)) for x, y in POINT.findall(match.group(2))]
            if points:
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
                continue
        match = PROPERTY.search(text)
        if match:
            ratios[match.group(1)] = float(match.group(2))
    layer = rule.split("_", 1)[-1]
    if layer not in SUMS or SUMS[layer] not in ratios:
        return centre, []
    kind = "v" if layer in VIAS else "m"
    terms = {name: value for name, value in ratios.items()
             if name.endswith("_ratio") and name.lstrip("t").startswith(kind)}
    largest = max(terms, key=terms.get) if terms else None
    words = [f"ratio {ratios[SUMS[layer]]:.1f}"]
    if largest:
        words.append(f"({largest} {terms[largest]:.1f})")
    return centre, words


def read(path):
    """Violations per rule, and the reasons why the report cannot be judged."""
    problems = []
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        return {}, {}, [f"report {path} cannot be read: {error}"]
    if root.tag != "report-database":
        return {}, {}, [f"report {path} is no report database (root {root.tag})"]

    categories = root.find("categories")
    names = [unquote(category.findtext("name")) for category in
             (categories.findall("category") if categories is not None else [])]
    for rule in RULES:
        if rule not in names:
            problems.append(f"rule {rule} is missing from the report")
    for name in names:
        if name not in RULES:
            problems.append(f"rule {name} of the report is not known")

    counts = {name: 0 for name in names}
    items = {name: [] for name in names}
    section = root.find("items")
    if section is None:
        problems.append("the report has no items section")
        return counts, items, problems
    for item in section.findall("item"):
        rule = unquote(item.findtext("category"))
        if rule not in counts:
            problems.append(f"an item names the rule {rule!r}, which has no category")
            continue
        multiplicity = int(item.findtext("multiplicity") or "1")
        counts[rule] += multiplicity
        values = item.find("values")
        centre, others = marker(rule, values.findall("value") if values is not None else [])
        if centre is None:
            problems.append(f"an item of {rule} has no marker that can be read")
        items[rule].append((centre, others))
    return counts, items, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--level", default="")
    parser.add_argument("--list", type=int, default=20, help="markers listed per rule")
    args = parser.parse_args()

    counts, items, problems = read(args.report)
    print(f"{'rule':<18} violations")
    for rule in RULES:
        if rule in counts:
            print(f"{rule:<18} {counts[rule]}")
    total = sum(counts.values())
    print(f"{'total':<18} {total}")

    for rule in RULES:
        for centre, others in items.get(rule, [])[:args.list]:
            where = f"{centre[0]:.3f} {centre[1]:.3f}" if centre else "unknown"
            print(f"violation {rule} at {where} um {' '.join(others)}".rstrip())
        if len(items.get(rule, [])) > args.list:
            print(f"violation {rule}: {len(items[rule]) - args.list} more")

    for problem in problems:
        print(f"error {problem}")
    failing = [rule for rule in RULES if counts.get(rule)]
    if problems:
        print(f"ANTENNA FAIL {args.level} report cannot be judged")
        sys.exit(1)
    if failing:
        print(f"ANTENNA FAIL {args.level} {total} violations in {', '.join(failing)}")
        sys.exit(1)
    print(f"ANTENNA PASS {args.level} no violation in {len(RULES)} rules")


if __name__ == "__main__":
    main()
