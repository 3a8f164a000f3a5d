#!/usr/bin/env python3
"""Copies of the fixed top's register port for the port proofs: the design, and a copy with a mutant of its fan-out table port."""
import argparse
import pathlib
import re
import sys

MODULES = ["router_pkg", "sync_2ff", "secded_encode_32", "secded_encode_64", "register_port"]

WRITE_RESET = "      fanout_write <= 1'b0;\n"
WRITE_LOAD = "      fanout_write <= access_write;\n"
REQUEST_RESET = "      fanout_req <= 1'b0;\n"
REQUEST_LOAD = "      fanout_req <= fanout_access;\n"
END = "\nendmodule"
DECLARE = "  logic [31:0] read_data;\n"

# name: (number at the sign-off or what it is, [(text of the RTL, text of the mutant)])
MUTANTS = {
    # the sign-off inverts the register's output, which also feeds its hold path
    "fanout_write_inverted": ("spike_router_fix 8 of seed 23", [
        (WRITE_RESET, ""),
        (WRITE_LOAD, ""),
        (DECLARE, DECLARE + "  logic        fanout_write_q;\n"),
        (END, "\n  always_ff @(posedge {clock} or negedge rst_n) begin\n"
              "    if (!rst_n) begin\n"
              "      fanout_write_q <= 1'b0;\n"
              "    end else begin\n"
              "      fanout_write_q <= fanout_access ? access_write : fanout_write;\n"
              "    end\n"
              "  end\n\n"
              "  assign fanout_write = ~fanout_write_q;\n" + END),
    ]),
    # the sign-off holds the register's reset off, so it loads at every edge
    "fanout_req_reset": ("spike_router_fix 29 of seed 14", [
        (REQUEST_RESET, ""),
        (REQUEST_LOAD, ""),
        (END, "\n  always_ff @(posedge {clock}) begin\n"
              "    fanout_req <= fanout_access;\n"
              "  end\n" + END),
    ]),
    # bad cases: the output inverted with a plain hold, so that the lookup sees
    # the wrong direction, and the request held while the port waits
    "fanout_write_output": ("fanout_write inverted at its output only", [
        (WRITE_RESET, "      fanout_write_q <= 1'b0;\n"),
        (WRITE_LOAD, "      fanout_write_q <= access_write;\n"),
        (DECLARE, DECLARE + "  logic        fanout_write_q;\n"),
        (END, "\n  assign fanout_write = ~fanout_write_q;\n" + END),
    ]),
    "fanout_req_held": ("fanout_req held while the port waits for table_done", [
        (REQUEST_LOAD, "      fanout_req <= fanout_access || table_wait;\n"),
    ]),
}


def clock_of(text, line):
    # the clock of the always_ff block that holds the line
    head = re.findall(r"always_ff @\(posedge (\w+)[^)]*\) begin", text[:text.index(line)])
    if text.count(line) != 1 or not head:
        sys.exit(f"port_copies: expected one '{line.strip()}' in an always_ff block of register_port.sv")
    return head[-1]


def edit(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"port_copies: expected one '{old.strip()}' in register_port.sv, found {text.count(old)}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--mutant", choices=sorted(MUTANTS), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for module in MODULES:
        (out / f"{module}.sv").write_text((rtl / f"{module}.sv").read_text())

    what, edits = MUTANTS[args.mutant]
    text = edit((rtl / "register_port.sv").read_text(), "module register_port (", "module register_port_mutant (")
    # a register moved out of its block keeps the block's clock, gated or not
    clocks = {"clock": clock_of(text, WRITE_LOAD if "write" in args.mutant else REQUEST_LOAD)}
    for old, new in edits:
        text = edit(text, old, new.replace("{clock}", clocks["clock"]))
    (out / "register_port_mutant.sv").write_text(text)
    print(f"{args.mutant}: {what}")


if __name__ == "__main__":
    main()
