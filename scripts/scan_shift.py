#!/usr/bin/env python3

import argparse
import json
import random
import re
import sys
from collections import Counter
from pathlib import Path

SHIFT_PERIOD_NS = 50.0
MARGIN_CYCLES = 16
HELD_HIGH = {"scan_en", "test_mode", "rst_n", "dma_rst_n", "reg_rst_n"}

# pins by which the kit's cell models mark a scan flop
SCAN_DATA_PIN = "SCD"
SCAN_ENABLE_PIN = "SCE"
OUTPUT_PIN = "Q"


class CheckError(Exception):
    pass


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line)
        if header:
            chains.append({"index": int(header.group(1)), "clock": header.group(2),
                           "length": int(header.group(3)), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip())
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line!r}")
    if not chains:
        raise CheckError(f"{path}: no chains")
    for position, chain in enumerate(chains):
        if chain["index"] != position:
            raise CheckError(f"{path}: chain {chain['index']} listed in position {position}")
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {position} gives length {chain['length']} "
                             f"but lists {len(chain['flops'])} flops")
    return chains


def read_package(path):
    text = Path(path).read_text()
    values = {}
    for name in ("TOP_SCAN_CHAINS", "QUAD_SCAN_CHAINS"):
        found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not found:
            raise CheckError(f"{path}: no {name}")
        values[name] = int(found.group(1))
    return values


def quadrant_offsets(rtl, package):
    # scan_in[TOP_SCAN_CHAINS+q*QUAD_SCAN_CHAINS +: QUAD_SCAN_CHAINS] per instance
    text = Path(rtl).read_text()
    offsets = {}
    for instance in re.finditer(r"^\s*quadrant\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
        body = instance.group(2)
        ends = {}
        for port in ("scan_in", "scan_out"):
            found = re.search(rf"\.{port}\(\s*{port}\[\s*TOP_SCAN_CHAINS\s*\+\s*(\d+)\s*\*\s*"
                              rf"QUAD_SCAN_CHAINS\s*\+:\s*QUAD_SCAN_CHAINS\s*\]\s*\)", body)
            if not found:
                raise CheckError(f"{rtl}: {instance.group(1)}.{port} not in the expected form")
            ends[port] = int(found.group(1))
        if ends["scan_in"] != ends["scan_out"]:
            raise CheckError(f"{rtl}: {instance.group(1)} takes scan_in and scan_out at different offsets")
        offsets[instance.group(1)] = package["TOP_SCAN_CHAINS"] + ends["scan_in"] * package["QUAD_SCAN_CHAINS"]
    if len(offsets) != 4:
        raise CheckError(f"{rtl}: {len(offsets)} quadrant instances, 4 expected")
    return offsets


def read_ports(netlist, top):
    text = Path(netlist).read_text()
    module = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^\s*(?:wire|sg13g2_|RM_|quadrant|endmodule)",
                       text, re.M | re.S)
    if not module:
        raise CheckError(f"{netlist}: no module {top}")
    ports = []
    for found in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module.group(2), re.M):
        width = abs(int(found.group(2)) - int(found.group(3))) + 1 if found.group(2) else 1
        ports.append({"name": found.group(4), "direction": found.group(1), "width": width})
    names = [name.strip() for name in module.group(1).split(",")]
    if sorted(names) != sorted(port["name"] for port in ports):
        raise CheckError(f"{netlist}: port list and declarations of {top} differ")
    return ports


def scan_cells(models):
    cells = {}
    for path in models:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^\s*module\s+(\w+)\s*\(.*?\);(.*?)^\s*endmodule", text, re.M | re.S):
            pins = {"input": set(), "output": set()}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]*);", body, re.M):
                pins[direction].update(pin.strip() for pin in names.split(","))
            if {SCAN_DATA_PIN, SCAN_ENABLE_PIN} <= pins["input"] and OUTPUT_PIN in pins["output"]:
                cells[name] = sorted(pins["input"])
    if not cells:
        raise CheckError(f"no scan flop ({SCAN_DATA_PIN}, {SCAN_ENABLE_PIN}, {OUTPUT_PIN}) "
                         f"in the cell models {', '.join(models)}")
    return cells


def read_instances(paths):
    # module name -> instance name -> cell, instance names without their escape
    modules = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^\s*module\s+(\w+)\s*\(.*?\);(.*?)^\s*endmodule", text, re.M | re.S):
            if name in modules:
                raise CheckError(f"{path}: module {name} defined twice")
            instances = {}
            for cell, instance in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
                if cell in ("module", "assign", "wire", "input", "output", "inout"):
                    continue
                instance = instance.lstrip("\\")
                if instance in instances:
                    raise CheckError(f"{path}: instance {instance} of {name} found twice")
                instances[instance] = cell
            modules[name] = instances
    return modules


def reference(path):
    # a hierarchical name in the bench; escaped names end on a space
    parts = []
    for part in path:
        parts.append(part if re.fullmatch(r"[A-Za-z_][\w$]*", part) else f"\\{part} ")
    return ".".join(["dut", *parts, OUTPUT_PIN])


def unescape(name):
    return name.replace("\\", "")


def flop_census(module, instances, chains, cells, source):
    listed = Counter(unescape(flop) for chain in chains for flop in chain["flops"])
    repeated = sorted(flop for flop, count in listed.items() if count > 1)
    if repeated:
        raise CheckError(f"{source}: {len(repeated)} flops listed more than once, such as {repeated[0]}")
    missing = [flop for flop in listed if instances.get(flop) not in cells]
    if missing:
        found = instances.get(missing[0])
        raise CheckError(f"{source}: {len(missing)} of the listed flops are not scan flops of {module}, "
                         f"the first {missing[0]} ({'a ' + found if found else 'not in the netlist'})")
    scan = {instance: cell for instance, cell in instances.items() if cell in cells}
    unlisted = sorted(set(scan) - set(listed))
    return {"module": module, "scan_flops": len(scan), "listed": len(listed),
            "cells": dict(sorted(Counter(scan.values()).items())),
            "unlisted": len(unlisted), "unlisted_first": unlisted[:3]}


def chain_table(args):
    cells = scan_cells(args.models)
    modules = read_instances(args.netlist_files)
    if args.top not in modules:
        raise CheckError(f"{args.netlist}: no module {args.top}")

    if args.level == "quadrant":
        chains = read_chains(args.chains)
        census = [flop_census(args.top, modules[args.top], chains, cells, args.chains)]
        table = [{"port": chain["index"], "name": f"chain {chain['index']}", "clock": chain["clock"],
                  "length": chain["length"], "flops": [unescape(flop) for flop in chain["flops"]],
                  "paths": [[unescape(flop)] for flop in chain["flops"]]} for chain in chains]
        return table, cells, census

    package = read_package(args.package)
    own = read_chains(args.chains)
    quadrant = read_chains(args.quadrant_chains)
    if len(own) != package["TOP_SCAN_CHAINS"]:
        raise CheckError(f"{args.chains}: {len(own)} chains, TOP_SCAN_CHAINS is {package['TOP_SCAN_CHAINS']}")
    if len(quadrant) != package["QUAD_SCAN_CHAINS"]:
        raise CheckError(f"{args.quadrant_chains}: {len(quadrant)} chains, "
                         f"QUAD_SCAN_CHAINS is {package['QUAD_SCAN_CHAINS']}")
    if "quadrant" not in modules:
        raise CheckError(f"no module quadrant in {', '.join(args.netlist_files)}")
    census = [flop_census(args.top, modules[args.top], own, cells, args.chains),
              flop_census("quadrant", modules["quadrant"], quadrant, cells, args.quadrant_chains)]
    table = [{"port": chain["index"], "name": f"chain {chain['index']}", "clock": chain["clock"],
              "length": chain["length"], "flops": [unescape(flop) for flop in chain["flops"]],
              "paths": [[unescape(flop)] for flop in chain["flops"]]} for chain in own]
    for instance, offset in quadrant_offsets(args.rtl, package).items():
        if modules[args.top].get(instance) != "quadrant":
            raise CheckError(f"{args.netlist}: no quadrant instance {instance}")
        # the quadrant's clk is the top's clk
        table += [{"port": offset + chain["index"], "name": f"chain {offset + chain['index']}",
                   "clock": "clk", "length": chain["length"], "quadrant": instance,
                   "quadrant_chain": chain["index"],
                   "flops": [f"{instance}.{unescape(flop)}" for flop in chain["flops"]],
                   "paths": [[instance, unescape(flop)] for flop in chain["flops"]]} for chain in quadrant]
    table.sort(key=lambda chain: chain["port"])
    if [chain["port"] for chain in table] != list(range(len(table))):
        raise CheckError("scan ports are not numbered 0 to N-1 without gaps")
    return table, cells, census


def streams(table, seed):
    # a toggling pattern (0011...) and a random one, each longer than the
    # longest chain, then the toggling pattern again to push the random one out
    window = max(chain["length"] for chain in table) + MARGIN_CYCLES
    generator = random.Random(seed)
    result = []
    for chain in table:
        phase = chain["port"] % 4
        toggle = "".join("0011"[(cycle + phase) % 4] for cycle in range(window))
        scramble = "".join(generator.choice("01") for _ in range(window))
        result.append({"toggle": [0, window], "random": [window, 2 * window],
                       "bits": toggle + scramble + toggle})
    return window, result


def loads(table):
    # every listed flop gets its own code, its place among all listed flops
    # plus one; no code is all zeros or all ones, so that a stuck or floating
    # flop never holds a listed flop's code
    total = 0
    for chain in table:
        chain["first_code"] = total + 1
        total += chain["length"]
    count = (total + 1).bit_length()
    cycles = {}
    for chain in table:
        cycles[chain["clock"]] = max(cycles.get(chain["clock"], 0), chain["length"])

    # load r shifts bit r of each code into place; after T shifts the flop
    # at position p holds the bit driven at cycle T-1-p
    for chain in table:
        span = cycles[chain["clock"]]
        chain["loads"] = []
        for load in range(count):
            bits = ["0"] * span
            for position in range(chain["length"]):
                bits[span - 1 - position] = str((chain["first_code"] + position) >> load & 1)
            chain["loads"].append("".join(bits))
    return count, cycles


def write_bench(args, table, ports, stimulus, window, load_count, load_cycles):
    cycles = 3 * window
    width = len(table)
    clocks = sorted({chain["clock"] for chain in table})
    for clock in clocks:
        if not any(port["name"] == clock and port["direction"] == "input" for port in ports):
            raise CheckError(f"{args.netlist}: no clock input {clock}")
    for name in ("scan_in", "scan_out"):
        port = next((port for port in ports if port["name"] == name), None)
        if port is None or port["width"] != width:
            raise CheckError(f"{args.netlist}: {name} is not {width} bits wide")

    lines = ["module scan_shift_tb;", "", "  timeunit 1ns;", "  timeprecision 1ps;", "",
             f"  localparam int CHAINS = {width};", f"  localparam int CYCLES = {cycles};",
             f"  localparam realtime HALF_PERIOD = {SHIFT_PERIOD_NS / 2:.1f}ns;", ""]

    lines.append("  // shift mode, every reset deasserted, other inputs low")
    for port in ports:
        vector = f"[{port['width'] - 1}:0] " if port["width"] > 1 else ""
        if port["direction"] == "output":
            lines.append(f"  wire  {vector}{port['name']};")
        elif port["name"] in clocks:
            lines.append(f"  logic {port['name']} = 1'b0;")
        else:
            value = "'1" if port["name"] in HELD_HIGH else "'0"
            lines.append(f"  logic {vector}{port['name']} = {value};")
    lines.append("")

    lines.append(f"  {args.top} dut (")
    lines.append(",\n".join(f"    .{port['name']}({port['name']})" for port in ports))
    lines += ["  );", ""]

    lines.append("  logic [CYCLES-1:0] pattern [CHAINS];")
    lines.append("  logic [CYCLES-1:0] captured [CHAINS];")
    lines.append("  initial begin")
    for chain, stream in zip(table, stimulus):
        # bit t of the literal is the value shifted in at cycle t
        lines.append(f"    pattern[{chain['port']}] = {cycles}'b{stream['bits'][::-1]};")
    lines += ["  end", ""]

    lines.append(f"  localparam int LOADS = {load_count};")
    lines.append(f"  logic [{max(load_cycles.values())}-1:0] load_bits [CHAINS][LOADS];")
    lines.append("  initial begin")
    for chain in table:
        for load, bits in enumerate(chain["loads"]):
            lines.append(f"    load_bits[{chain['port']}][{load}] = {len(bits)}'b{bits[::-1]};")
    lines += ["  end", ""]

    # the first flop's output is the leftmost bit printed
    for clock in clocks:
        lines.append(f"  task automatic hold_{clock}(int load);")
        for chain in table:
            if chain["clock"] == clock:
                flops = ", ".join(reference(path) for path in chain["paths"])
                lines.append(f"    $display(\"SHIFT_HOLD %0d {chain['port']} %b\", load, {{{flops}}});")
        lines += ["  endtask", ""]

    # one domain at a time with the other clocks stopped, so that a flop
    # clocked from outside its chain's domain holds its bit and breaks the
    # pattern; each scan_out is sampled after the falling edge and the next
    # bit driven, so that a chain of N flops returns bit t at cycle t + N
    for clock in clocks:
        members = [chain["port"] for chain in table if chain["clock"] == clock]
        lines.append(f"  localparam int {clock.upper()}_CHAINS [{len(members)}] = "
                     f"'{{{', '.join(map(str, members))}}};")
    lines += ["", "  initial begin", "    $timeformat(-9, 1, \" ns\", 0);"]
    for clock in clocks:
        group = f"{clock.upper()}_CHAINS"
        lines += [f"    $display(\"SHIFT {clock} from %0t\", $realtime);",
                  "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
                  f"      #HALF_PERIOD {clock} = 1'b1;",
                  f"      #HALF_PERIOD {clock} = 1'b0;",
                  f"      foreach ({group}[i]) begin",
                  f"        captured[{group}[i]][cycle] = scan_out[{group}[i]];",
                  f"        scan_in[{group}[i]] = pattern[{group}[i]][cycle];",
                  "      end",
                  "    end"]
    lines += ["    $display(\"SHIFT cycles %0d period %0.1f ns\", CYCLES, 2 * HALF_PERIOD);",
              "    for (int chain = 0; chain < CHAINS; chain++)",
              "      $display(\"SHIFT_OUT %0d %b\", chain, captured[chain]);"]

    # each load drives its bit before the rising edge, and every flop of
    # the domain is read after the last falling edge
    for clock in clocks:
        group = f"{clock.upper()}_CHAINS"
        lines += [f"    $display(\"SHIFT {clock} loads from %0t\", $realtime);",
                  "    for (int load = 0; load < LOADS; load++) begin",
                  f"      for (int cycle = 0; cycle < {load_cycles[clock]}; cycle++) begin",
                  f"        foreach ({group}[i]) scan_in[{group}[i]] = load_bits[{group}[i]][load][cycle];",
                  f"        #HALF_PERIOD {clock} = 1'b1;",
                  f"        #HALF_PERIOD {clock} = 1'b0;",
                  "      end",
                  f"      hold_{clock}(load);",
                  "    end"]
    lines += ["    $display(\"SHIFT loads %0d\", LOADS);",
              "    $display(\"SHIFT END %0t\", $realtime);",
              "    $finish;",
              "  end", "",
              "endmodule", ""]
    return "\n".join(lines)


def bench(args):
    table, cells, census = chain_table(args)
    ports = read_ports(args.netlist, args.top)
    window, stimulus = streams(table, args.seed)
    load_count, load_cycles = loads(table)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_shift_tb.sv").write_text(write_bench(args, table, ports, stimulus, window,
                                                     load_count, load_cycles))
    files = [*args.netlist_files, *args.models, str(out / "scan_shift_tb.sv")]
    (out / "files.f").write_text("\n".join(files) + "\n")
    chains_read = [args.chains] + ([args.quadrant_chains] if args.quadrant_chains else [])
    for chain in table:
        del chain["loads"], chain["paths"]
    setup = {"level": args.level, "netlist": args.netlist, "netlist_files": args.netlist_files,
             "chains_read": chains_read, "scan_cells": sorted(cells), "census": census,
             "window": window, "load_count": load_count, "load_cycles": load_cycles,
             "chains": table, "stimulus": stimulus}
    (out / "chains.json").write_text(json.dumps(setup, indent=1))
    print(f"{out / 'scan_shift_tb.sv'}: {len(table)} chains, {3 * window} stream cycles and "
          f"{load_count} loads of {', '.join(f'{cycles} ({clock})' for clock, cycles in load_cycles.items())} "
          f"cycles per domain")


def measure(stream, captured, window):
    bits = stream["bits"]
    cycles = len(bits)
    # every lag at which both whole patterns come out intact and known
    matches = [lag for lag in range(1, window + 1)
               if captured[lag:] == bits[:cycles - lag]]
    if len(matches) == 1:
        return matches[0], ""
    if matches:
        return None, f"matches at {len(matches)} lags ({', '.join(map(str, matches[:4]))})"

    if not any(value in "01" for value in captured):
        return None, f"scan_out never known in {cycles} cycles"

    def misses(lag, start, end):
        return sum(captured[cycle + lag] != bits[cycle] for cycle in range(start, end))

    best = min(range(1, window + 1), key=lambda lag: misses(lag, 0, cycles - lag))
    unknown = sum(value not in "01" for value in captured[best:])
    toggle = misses(best, *stream["toggle"])
    scramble = misses(best, *stream["random"])
    return None, (f"no lag up to {window} returns both patterns, the closest is {best} with "
                  f"{toggle} toggle and {scramble} random bits wrong and {unknown} unknown after it")


def placement(chain, holds, load_count, owners):
    # the code that each flop held over all loads against its own
    if any(len(holds.get(load, "")) != chain["length"] for load in range(load_count)):
        return None, ["flops not read in full"]
    wrong = []
    for position, name in enumerate(chain["flops"]):
        bits = [holds[load][position] for load in range(load_count)]
        expected = chain["first_code"] + position
        if any(bit not in "01" for bit in bits):
            wrong.append(f"{position} {name} unknown in {sum(bit not in '01' for bit in bits)} loads")
            continue
        code = sum(int(bit) << load for load, bit in enumerate(bits))
        if code == expected:
            continue
        if code == expected ^ ((1 << load_count) - 1):
            wrong.append(f"{position} {name} holds its code inverted")
        elif code in owners:
            other, place = owners[code]
            where = "" if other["port"] == chain["port"] else f"{other['name']} "
            wrong.append(f"{position} {name} holds the code of {where}position {place}")
        else:
            wrong.append(f"{position} {name} holds code {code}, no listed flop's")
    return chain["length"] - len(wrong), wrong


def check(args):
    setup = json.loads(Path(args.dir, "chains.json").read_text())
    table, stimulus, window = setup["chains"], setup["stimulus"], setup["window"]
    load_count = setup["load_count"]
    cycles = 3 * window

    captured = {}
    holds = {chain["port"]: {} for chain in table}
    ended = False
    for line in Path(args.log).read_text(errors="replace").splitlines():
        found = re.fullmatch(r"SHIFT_OUT (\d+) ([01xzXZ]+)", line.strip())
        hold = re.fullmatch(r"SHIFT_HOLD (\d+) (\d+) ([01xzXZ]+)", line.strip())
        if found:
            chain = int(found.group(1))
            if chain in captured:
                raise CheckError(f"{args.log}: chain {chain} reported twice")
            captured[chain] = found.group(2).lower()[::-1]
        elif hold:
            load, port = int(hold.group(1)), int(hold.group(2))
            if port not in holds or load in holds[port]:
                raise CheckError(f"{args.log}: load {load} of chain {port} unexpected or read twice")
            holds[port][load] = hold.group(3).lower()
        elif line.startswith("SHIFT END"):
            ended = True
    if not ended:
        raise CheckError(f"{args.log}: the simulation did not reach the end of the shift")

    owners = {}
    for chain in table:
        for position in range(chain["length"]):
            owners[chain["first_code"] + position] = (chain, position)

    print(f"level {setup['level']}: {', '.join(setup['netlist_files'])}, "
          f"chains from {', '.join(setup['chains_read'])}")
    print(f"scan flop cells from the models: {', '.join(setup['scan_cells'])}")
    print(f"{cycles} shift cycles at {SHIFT_PERIOD_NS:.0f} ns, a toggling and a random pattern "
          f"of {window} bits each, then {load_count} loads of "
          f"{', '.join(f'{count} cycles on {clock}' for clock, count in setup['load_cycles'].items())}")
    results = []
    for census in setup["census"]:
        cells = ", ".join(f"{count} {cell}" for cell, count in census["cells"].items())
        figure = f"{census['scan_flops']} scan flops in the netlist ({cells}), {census['listed']} listed"
        if census["unlisted"]:
            figure += f", {census['unlisted']} not listed such as {', '.join(census['unlisted_first'])}"
        results.append((census["unlisted"] == 0, f"flops {census['module']}", figure))

    total = 0
    unmeasured = 0
    in_place = 0
    for chain, stream in zip(table, stimulus):
        port = chain["port"]
        where = f"{chain['quadrant']} chain {chain['quadrant_chain']}, " if "quadrant" in chain else ""
        if port not in captured or len(captured[port]) != cycles:
            unmeasured += 1
            results.append((False, f"{chain['name']} length", f"{where}scan_out[{port}] not captured in full"))
        else:
            length, reason = measure(stream, captured[port], window)
            if length is None:
                unmeasured += 1
                results.append((False, f"{chain['name']} length", f"{where}{chain['clock']}, {reason}, "
                                f"{chain['length']} listed"))
            else:
                total += length
                results.append((length == chain["length"], f"{chain['name']} length",
                                f"{where}{chain['clock']}, {length} flops, {chain['length']} listed"))

        placed, wrong = placement(chain, holds[port], load_count, owners)
        if placed is None:
            results.append((False, f"{chain['name']} order", f"{where}{wrong[0]}"))
            continue
        in_place += placed
        figure = f"{where}{placed} of {chain['length']} flops hold their own code"
        if wrong:
            shown = "; ".join(wrong[:4]) + ("; ..." if len(wrong) > 4 else "")
            figure += f", wrong at position {shown}"
        results.append((not wrong, f"{chain['name']} order", figure))

    listed = sum(chain["length"] for chain in table)
    if setup["level"] == "spike_router":
        results.append((not unmeasured and total == listed, "total",
                        f"{total} flops measured on {len(table) - unmeasured} of {len(table)} chains, "
                        f"{listed} listed"))

    for passed, name, figure in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}")
    failed = sum(not passed for passed, _, _ in results)
    longest = max(table, key=lambda chain: chain["length"])
    print(f"{len(table)} chains, {in_place} of {listed} listed flops in place, "
          f"longest chain {longest['length']} ({longest['name']})")
    print(f"{len(results) - failed} of {len(results)} items pass")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("bench")
    writer.add_argument("--level", choices=["quadrant", "spike_router"], required=True)
    writer.add_argument("--top", required=True)
    writer.add_argument("--netlist", required=True, help="netlist whose ports the bench drives")
    writer.add_argument("--netlist-files", nargs="+", required=True)
    writer.add_argument("--models", nargs="+", required=True)
    writer.add_argument("--chains", required=True)
    writer.add_argument("--quadrant-chains")
    writer.add_argument("--rtl")
    writer.add_argument("--package")
    writer.add_argument("--seed", type=int, default=1)
    writer.add_argument("--out", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("--dir", required=True)
    checker.add_argument("--log", required=True)
    args = parser.parse_args()

    try:
        if args.command == "bench":
            if args.level == "spike_router" and not (args.quadrant_chains and args.rtl and args.package):
                parser.error("spike_router needs --quadrant-chains, --rtl and --package")
            bench(args)
            return 0
        return check(args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL  {args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
