#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

NET = re.compile(r"\(\s*(\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\)\s+\(TZ (\d+)\)\s+\(TX (\d+)\).*\(TC (\d+)\)\s*\)")
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")
DUMP = re.compile(r"^power: toggle counts from (\S+) ns")


class ActivityError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_saif(path, scope):
    nets = {}
    names = []
    kinds = []
    timescale = None
    duration = None
    closed = False
    with open(path) as saif:
        for line in saif:
            text = line.strip()
            if text.startswith("(TIMESCALE"):
                timescale = text
            elif text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(INSTANCE"):
                kinds.append("instance")
                names.append(unescape(text.split(None, 1)[1]))
            elif text in ("(NET", "(SAIFILE"):
                kinds.append(text)
            elif text == ")":
                if not kinds:
                    raise ActivityError(f"{path}: unbalanced ')'")
                if kinds.pop() == "instance":
                    names.pop()
                closed = not kinds
            elif kinds and kinds[-1] == "(NET":
                match = NET.fullmatch(text)
                if not match:
                    raise ActivityError(f"{path}: unread line '{text[:80]}'")
                if names[:len(scope)] == scope:
                    key = "/".join(names[len(scope):] + [unescape(match.group(1))])
                    nets[key] = (int(match.group(6)), int(match.group(3)), int(match.group(5)))
    if timescale != "(TIMESCALE 1ps)":
        raise ActivityError(f"{path}: timescale '{timescale}', expected 1ps")
    if not closed:
        raise ActivityError(f"{path}: the file stops before its end")
    return nets, duration


def read_figures(log):
    figures = {}
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        match = DUMP.match(line)
        if match:
            figures["dump_from_ns"] = float(match.group(1))
    if not lines or lines[-1].strip() != "BENCH PASS" and "BENCH PASS" not in lines[-6:]:
        raise ActivityError(f"{log} does not end with BENCH PASS")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--point", required=True)
    parser.add_argument("--from-saif", type=Path, required=True)
    parser.add_argument("--from-log", type=Path, required=True)
    parser.add_argument("--to-saif", type=Path)
    parser.add_argument("--to-log", type=Path)
    parser.add_argument("--whole-run", action="store_true")
    parser.add_argument("--scope", default="spike_router_tb/dut")
    parser.add_argument("--clock-period", type=float, default=8.696)
    parser.add_argument("--tick-cycles", type=int)
    parser.add_argument("--window-ticks", type=int)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()

    try:
        first = read_figures(args.from_log)
        scope = args.scope.split("/")
        from_nets, duration = read_saif(args.from_saif, scope)
        if args.whole_run:
            start, end = first.get("dump_from_ns"), duration / 1000.0
            if start != 0:
                raise ActivityError(f"the counts of the whole run start at {start} ns")
            to_nets = {}
        else:
            last = read_figures(args.to_log)
            for name in ("window_start_ns", "window_end_ns"):
                if name not in first or first.get(name) != last.get(name):
                    raise ActivityError(f"the two runs disagree on {name} or lack it")
            start, end = first["window_start_ns"], first["window_end_ns"]
            if first.get("dump_from_ns") != start or last.get("dump_from_ns") != end:
                raise ActivityError(f"counts start at {first.get('dump_from_ns')} and {last.get('dump_from_ns')} ns, "
                                    f"not at the window's {start} and {end} ns")
            to_nets, _ = read_saif(args.to_saif, scope)
            if set(to_nets) != set(from_nets):
                raise ActivityError("the two counts name different nets")
        window_ns = end - start
        cycles = window_ns / args.clock_period
        if abs(cycles - round(cycles)) > 0.01 and args.tick_cycles:
            raise ActivityError(f"window of {window_ns} ns is not a whole number of clk cycles")
        cycles = round(cycles)
        ticks = first.get("window_ticks")
        if args.tick_cycles:
            if ticks is None or cycles != ticks * args.tick_cycles or ticks != args.window_ticks:
                ticks_text = "no" if ticks is None else f"{ticks:g}"
                raise ActivityError(f"window of {cycles} cycles and {ticks_text} ticks, the point asks for "
                                    f"{args.window_ticks} ticks of {args.tick_cycles} cycles")
            if first.get("window_first_tick", -1) <= first.get("warmup_ticks", 0):
                raise ActivityError("the window starts before the warm-up ends")
        if first.get("pool_overflow", 0) != 0:
            raise ActivityError(f"POOL_OVERFLOW reads {first['pool_overflow']:.0f} at the window's end")

        unknown = 0
        rows = []
        for name, (toggles, high, unknown_time) in from_nets.items():
            later = to_nets.get(name, (0, 0, 0))
            toggles -= later[0]
            high_ns = (high - later[1]) / 1000.0
            unknown += (unknown_time - later[2]) > 0
            if toggles < 0 or high_ns < -0.001 or high_ns > window_ns + 0.001:
                raise ActivityError(f"{name}: {toggles} toggles and {high_ns} ns high do not fit the window")
            rows.append(f"{name}\t{toggles}\t{high_ns:.3f}")
    except (ActivityError, OSError) as error:
        print(f"FAIL activity {args.point}: {error}")
        return 1

    ticks_text = "-" if ticks is None else f"{ticks:g}"
    with open(args.output, "w") as output:
        output.write(f"point\t{args.point}\n")
        output.write(f"window_start_ns\t{start:.3f}\nwindow_end_ns\t{end:.3f}\nwindow_ns\t{window_ns:.3f}\n")
        output.write(f"window_cycles\t{cycles}\nwindow_ticks\t{ticks_text}\n")
        for name, value in sorted(first.items()):
            output.write(f"figure\t{name}\t{value:g}\n")
        output.write("\n".join(rows) + "\n")
        output.write(f"end\t{len(rows)}\n")
    print(f"activity {args.point}: {len(rows)} nets, window {start:.3f} to {end:.3f} ns "
          f"({cycles} cycles, {ticks_text} ticks), {unknown} nets unknown for part of it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
