#!/usr/bin/env python3
# Where the die that the areas give is too narrow for the SRAM row, the row sets
# the width and the spine takes the spare height, below the top's utilization.

import argparse
import math
import re
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(
                r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def netlist_modules(path):
    """Instance masters of each module, as {module: [master, ...]}."""
    modules = {}
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for name, body in re.findall(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule", text, re.S):
        masters = []
        for statement in body.split(";"):
            found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(",
                             statement, re.S)
            if found and found.group(1) not in ("input", "output", "inout", "wire", "reg", "assign",
                                                 "module", "supply0", "supply1", "tri"):
                masters.append(found.group(1))
        modules[name] = masters
    return modules


def flatten(modules, top, stop):
    counts = {}

    def walk(module, times):
        for master in modules[module]:
            if master in modules and master not in stop:
                walk(master, times)
            else:
                counts[master] = counts.get(master, 0) + times

    walk(top, 1)
    return counts


def level_area(netlist, top, areas, sizes, stop=()):
    counts = flatten(netlist_modules(netlist), top, set(stop))
    cells = macros = 0.0
    flops = 0
    blocks = {}
    for master, count in counts.items():
        if master in stop:
            blocks[master] = count
        elif master in sizes:
            width, height = sizes[master]
            macros += count * width * height
        elif master in areas:
            twin = SCAN_TWIN.get(master)
            if twin:
                flops += count
            cells += count * areas[twin or master]
        else:
            raise SystemExit(f"outline: {netlist} instantiates {master}, which no Liberty or LEF names")
    cells += split_ties(netlist, areas)
    return {"cells": cells, "macros": macros, "flops": flops, "blocks": blocks,
            "instances": sum(counts.values())}


# the floorplan gives every constant pin a tie cell of its own, where synthesis
# shares one (about 12,700 um2 in a quadrant, mostly the reset pins of the
# flops that have no reset)
def split_ties(netlist, areas):
    with open(netlist) as handle:
        text = handle.read()
    added = 0.0
    for master, net in re.findall(r"(sg13g2_tie(?:hi|lo))\s+\S+\s*\(\s*\.L_(?:HI|LO)\(([^)]+)\)", text):
        loads = text.count(f"({net})") - 1
        added += max(loads - 1, 0) * areas[master]
    return added


def snap(value, step, how=round):
    return how(value / step - 1e-9 if how is math.ceil else value / step) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quadrant-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--quadrant-utilization", type=float, required=True)
    parser.add_argument("--top-utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--strip", type=float, required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--spine-gap", type=float, required=True)
    parser.add_argument("--row-channel", type=float, required=True)
    parser.add_argument("--quadrant-margin", type=float, nargs=2, required=True)
    parser.add_argument("--top-margin", type=float, nargs=2, required=True)
    parser.add_argument("--quadrant-out", required=True)
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--frozen", type=float, nargs=4, metavar=("QUADRANT_WIDTH", "QUADRANT_HEIGHT", "DIE_WIDTH", "DIE_HEIGHT"),
                        help="keep this outline and report the utilization that it gives")
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    sizes = lef_sizes(args.lef)
    quadrant = level_area(args.quadrant_netlist, "quadrant", areas, sizes)
    top = level_area(args.top_netlist, "spike_router", areas, sizes, stop=("quadrant",))
    if top["blocks"].get("quadrant") != 4:
        raise SystemExit("outline: the top netlist must hold four quadrant instances")

    quadrant_core_area = (quadrant["cells"] + quadrant["macros"]) / args.quadrant_utilization
    top_free_area = (top["cells"] + top["macros"]) / args.top_utilization
    margin_x, margin_y = args.quadrant_margin
    edge, edge_y = args.top_margin
    channel = snap(args.channel, SITE_WIDTH)

    # sram row: source, fan-out, gap, fan-out, source, each with its halo
    source = sizes["RM_IHPSG13_1P_512x32_c2_bm_bist"]
    fanout = sizes["RM_IHPSG13_1P_512x64_c2_bm_bist"]
    row_width = (2 * source[0] + 2 * fanout[0] + args.spine_gap + 2 * args.halo
                 + 2 * 2 * args.halo + 4 * SITE_WIDTH)

    def quadrant_shape(die_width):
        width = snap((die_width - 2 * edge - channel) / 2 - 2 * margin_x, SITE_WIDTH, math.ceil)
        height = snap(quadrant_core_area / width, ROW_HEIGHT, math.ceil)
        return width, height

    def free_area(die_height):
        die_width = args.aspect * die_height
        width, height = quadrant_shape(die_width)
        quadrant_die = (width + 2 * margin_x) * (height + 2 * margin_y)
        return (die_width - 2 * edge) * (die_height - 2 * edge_y) - 4 * quadrant_die

    low, high = 100.0, 20000.0
    for _ in range(100):
        middle = (low + high) / 2
        if free_area(middle) < top_free_area:
            low = middle
        else:
            high = middle
    die_width = max(args.aspect * high, row_width + 2 * edge)
    row_bound = die_width > args.aspect * high + 1e-6

    core_width, core_height = quadrant_shape(die_width)
    quadrant_width = core_width + 2 * margin_x
    quadrant_height = core_height + 2 * margin_y
    die_width = 2 * quadrant_width + channel + 2 * edge
    if row_bound:
        die_height = die_width / args.aspect
    else:
        die_height = (top_free_area + 4 * quadrant_width * quadrant_height) / (die_width - 2 * edge) + 2 * edge_y
    die_height = snap(die_height - 2 * edge_y, ROW_HEIGHT, math.ceil) + 2 * edge_y
    sized = {"sized_quadrant_die": f"{quadrant_width:.3f} {quadrant_height:.3f}",
             "sized_top_die": f"{die_width:.3f} {die_height:.3f}"}
    if args.frozen:
        quadrant_width, quadrant_height, die_width, die_height = args.frozen
        core_width = quadrant_width - 2 * margin_x
        core_height = quadrant_height - 2 * margin_y
        if abs(die_width - (2 * quadrant_width + channel + 2 * edge)) > 1e-3:
            raise SystemExit(f"outline: a die of {die_width:.3f} um does not hold two quadrants of {quadrant_width:.3f} um and the channel")
        row_bound = die_width > args.aspect * high + 1e-6
    spine_height = die_height - 2 * args.strip - 2 * quadrant_height
    free = (die_width - 2 * edge) * (die_height - 2 * edge_y) - 4 * quadrant_width * quadrant_height

    bank = sizes["RM_IHPSG13_1P_512x32_c2_bm_bist"]
    if core_width < 2 * bank[0] + 4 * args.halo:
        raise SystemExit(f"outline: a quadrant core of {core_width:.2f} um is too narrow for its pool banks")
    if core_height < bank[1] + 4 * args.halo:
        raise SystemExit(f"outline: a quadrant core of {core_height:.2f} um is too low for its pool banks")
    if die_width - 2 * edge < row_width - 1e-6:
        raise SystemExit(f"outline: a core of {die_width - 2 * edge:.2f} um is too narrow for the SRAM row")
    if spine_height < fanout[1] + 2 * args.halo + args.row_channel + 100:
        raise SystemExit(f"outline: a spine of {spine_height:.2f} um leaves no band under the SRAM row")

    figures = {
        "quadrant_cells_um2": quadrant["cells"], "quadrant_macros_um2": quadrant["macros"],
        "quadrant_flops": quadrant["flops"], "quadrant_utilization":
            (quadrant["cells"] + quadrant["macros"]) / (core_width * core_height),
        "top_cells_um2": top["cells"], "top_macros_um2": top["macros"], "top_flops": top["flops"],
        "top_utilization": (top["cells"] + top["macros"]) / free,
        "aspect": die_width / die_height, "row_bound": int(row_bound), "spine_height": spine_height,
    }
    if args.frozen:
        figures["frozen"] = 1
        figures.update(sized)

    quadrant_lines = [
        f"export DIE_AREA = 0 0 {quadrant_width:.3f} {quadrant_height:.3f}",
        f"export CORE_AREA = {margin_x:.3f} {margin_y:.3f} {margin_x + core_width:.3f} {margin_y + core_height:.3f}",
        f"export FLOOR_MACRO_HALO = {args.halo}",
    ]
    top_lines = [
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}",
        f"export CORE_AREA = {edge:.3f} {edge_y:.3f} {die_width - edge:.3f} {die_height - edge_y:.3f}",
        f"export FLOOR_MACRO_HALO = {args.halo}",
        f"export FLOOR_CHANNEL = {channel:.3f}",
        f"export FLOOR_STRIP = {args.strip}",
        f"export FLOOR_SPINE_GAP = {args.spine_gap}",
        f"export FLOOR_ROW_CHANNEL = {args.row_channel}",
        f"export FLOOR_QUADRANT_SIZE = {quadrant_width:.3f} {quadrant_height:.3f}",
    ]
    for out, lines in ((args.quadrant_out, quadrant_lines), (args.top_out, top_lines)):
        Path(out).parent.mkdir(parents=True, exist_ok=True)
        notes = [f"# {name} {value:.4g}" if isinstance(value, float) else f"# {name} {value}"
                 for name, value in figures.items()]
        Path(out).write_text("\n".join(notes + lines) + "\n")
    for name, value in figures.items():
        print(f"{name:22} {value:.4g}" if isinstance(value, float) else f"{name:22} {value}")


if __name__ == "__main__":
    main()
