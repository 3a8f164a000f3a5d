#!/usr/bin/env python3
"""Writes the clock-gating miter of one unit into a build folder: the unit of
the ungated reference (its modules renamed) and the unit of rtl/ on the same
inputs, with the sby file that proves them equal."""
import argparse
import json
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
MODELS = HERE / "models"

CELL_STUBS = """(* blackbox *)
module sg13g2_slgcp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
endmodule
"""
for width in (32, 64):
    CELL_STUBS += f"""(* blackbox *)
module RM_IHPSG13_1P_512x{width}_c2_bm_bist (
  input logic A_CLK, input logic A_MEN, input logic A_WEN, input logic A_REN, input logic [8:0] A_ADDR,
  input logic [{width - 1}:0] A_DIN, input logic A_DLY, output logic [{width - 1}:0] A_DOUT,
  input logic [{width - 1}:0] A_BM, input logic A_BIST_CLK, input logic A_BIST_EN, input logic A_BIST_MEN,
  input logic A_BIST_WEN, input logic A_BIST_REN, input logic [8:0] A_BIST_ADDR,
  input logic [{width - 1}:0] A_BIST_DIN, input logic [{width - 1}:0] A_BIST_BM);
endmodule
"""

MACRO_FIELDS = ["A_DOUT", "access_toggle", "access_write", "access_read", "access_address",
                "access_data", "access_mask"]
MACRO_CHECKED = ["access_toggle", "access_write", "access_read", "access_address", "access_data",
                 "access_mask", "access_bist"]

FF_TYPES = re.compile(r"^\$(a?l?dffe?|s?dffc?e?|adffe?|dffsre?|aldffe?|sdff|sdffe|sdffce)$")

# Units whose proof is made of several modules of one level as the level
# connects them. Each entry names the wrapper module, written into both copies.
WRAPPERS = {
    "dma_path": """module {prefix}dma_path (
  input  logic         dma_clk,
  input  logic         dma_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [135:0] eastbound_in,
  output logic [135:0] eastbound_out,
  input  logic [39:0]  westbound_in,
  output logic [39:0]  westbound_out
);

  logic dma_sync_rst_n;

  {prefix}reset_sync u_dma_reset_sync (
    .clk(dma_clk),
    .test_mode(test_mode),
    .rst_in_n(dma_rst_n),
    .rst_out_n(dma_sync_rst_n)
  );

{passthrough}

endmodule
""",
}


# registers of a wrapper that hold their reset value in the first step, so
# that a synchronized reset is already asserted there
WRAPPER_RESET = {
    "dma_path": ["u_dma_reset_sync.capture", "u_dma_reset_sync.hold"],
}


def source_files(folder):
    files = sorted(folder.glob("*.sv"))
    package = [f for f in files if f.name == "router_pkg.sv"]
    return package + [f for f in files if f.name != "router_pkg.sv"]


def defined_names(files):
    names = []
    for path in files:
        names += re.findall(r"^\s*(?:module|package)\s+(\w+)", path.read_text(), re.M)
    return names


def rename(text, names, prefix):
    for name in names:
        text = re.sub(rf"^(\s*)(module|package)(\s+){name}\b", rf"\1\2\3{prefix}{name}", text, flags=re.M)
        text = re.sub(rf"\b{name}::", f"{prefix}{name}::", text)
        text = re.sub(rf"(\bimport\s+){name}\b", rf"\1{prefix}{name}", text)
        text = re.sub(rf"^(\s*){name}(\s+(?:#\s*\(|\w+\s*[\(\[]))", rf"\1{prefix}{name}\2", text, flags=re.M)
    return text


def balanced(text, start):
    """End index of the parenthesised group that opens at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


def port_expression(body, port):
    match = re.search(rf"\.{port}\s*\(", body)
    if not match:
        raise ValueError(f"no .{port} connection")
    open_at = match.end() - 1
    close_at = balanced(body, open_at)
    return match, open_at, close_at, body[open_at + 1:close_at].strip()


def strip_assertions(text):
    """The units' own concurrent assertions, which the miter does not prove."""
    while True:
        match = re.search(r"^[ \t]*(\w+\s*:\s*)?assert\s+property\s*\(", text, re.M)
        if not match:
            return text
        close_at = balanced(text, match.end() - 1)
        end = text.index(";", close_at) + 1
        text = text[:match.start()] + text[end:].lstrip("\n")


def edit_gate(text, instance_name, kind):
    """The clock gate instance_name with its enable changed: 'late' drops the first cycle
    of every run of the enable (the gate opens one cycle late), 'early' drops
    the last cycle of every run (it closes one cycle early), the end of a run
    being told by a free guess that the next cycle's enable must confirm."""
    instance = re.search(rf"^(\s*)clock_gate\s+({instance_name})\s*\(", text, re.M)
    if not instance:
        raise SystemExit(f"no clock_gate {instance_name} in the unit")
    indent = instance.group(1)
    open_at = instance.end() - 1
    close_at = balanced(text, open_at)
    body = text[open_at:close_at + 1]
    _, _, _, clock = port_expression(body, "clk")
    match, e_open, e_close, enable = port_expression(body, "enable")
    if kind == "late":
        extra = (f"{indent}logic gating_late_q;\n\n"
                 f"{indent}always_ff @(posedge {clock}) begin\n"
                 f"{indent}  gating_late_q <= {enable};\n"
                 f"{indent}end\n\n")
        bad_enable = f"({enable}) && gating_late_q"
    elif kind == "early":
        extra = (f"{indent}logic gating_next;\n"
                 f"{indent}logic gating_next_q;\n"
                 f"{indent}logic gating_early_pending;\n\n"
                 f"{indent}free_word u_gating_next (\n"
                 f"{indent}  .value(gating_next)\n"
                 f"{indent});\n\n"
                 f"{indent}always_ff @(posedge {clock}) begin\n"
                 f"{indent}  gating_next_q <= gating_next;\n"
                 f"{indent}  gating_early_pending <= ({enable}) && !gating_next;\n"
                 f"{indent}end\n\n"
                 f"{indent}gating_guess: assume property (@(posedge {clock}) ({enable}) == gating_next_q);\n\n")
        bad_enable = f"({enable}) && gating_next"
    else:
        raise SystemExit(f"unknown edit {kind}")
    new_body = body[:e_open + 1] + bad_enable + body[e_close:]
    line_start = instance.start(1)
    return text[:line_start] + extra + text[line_start:open_at] + new_body + text[close_at + 1:]


def netlist(folder, files, top, stub, work):
    json_path = work / f"{folder}.json"
    script = (f"read_slang --ignore-assertions --top {top} {stub} " + " ".join(str(f) for f in files) +
              f"; hierarchy -top {top}; proc; flatten; opt_clean; opt_dff; opt_clean; write_json {json_path}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit(f"elaboration of {folder} failed")
    return json.loads(json_path.read_text())["modules"][top]


def registers(module):
    """Per register wire: its width, offset and, per bit, None (no flop), 'held'
    (a flop with an enable or behind a clock gate) or 'always'."""
    gated_nets = set()
    macros = []
    for name, cell in module["cells"].items():
        if cell["type"] == "sg13g2_slgcp_1":
            gated_nets.update(b for b in cell["connections"]["GCLK"] if isinstance(b, int))
        if cell["type"].startswith("RM_IHPSG13"):
            macros.append((name, cell["type"]))
    kinds = {}
    for cell in module["cells"].values():
        if not FF_TYPES.match(cell["type"]):
            continue
        connections = cell["connections"]
        held = "EN" in connections or any(b in gated_nets for b in connections.get("CLK", []))
        for bit in connections["Q"]:
            if isinstance(bit, int):
                kinds[bit] = "held" if held else "always"
    wires = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        bits = net["bits"]
        flags = [kinds.get(b) if isinstance(b, int) else None for b in bits]
        if any(flags):
            wires[name] = {"width": len(bits), "flags": flags}
    return wires, macros


def mask(flags, want):
    value = 0
    for index, flag in enumerate(flags):
        if flag in want:
            value |= 1 << index
    return value


def label(name):
    return re.sub(r"_+", "_", re.sub(r"[^A-Za-z0-9]", "_", name)).strip("_")


def path(name):
    return ".".join(part if re.match(r"^[A-Za-z_][\w\[\]]*$", part) else f"\\{part} " for part in name.split("."))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unit", required=True)
    parser.add_argument("--reference", required=True, type=pathlib.Path)
    parser.add_argument("--rtl", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--engine", default="abc pdr")
    parser.add_argument("--depth", type=int, default=20)
    parser.add_argument("--edit", help="FILE:INSTANCE:late|early, a bad copy with one gate's enable changed")
    parser.add_argument("--every-register", action="store_true",
                        help="assert every register of the reference that the gated unit keeps")
    parser.add_argument("--except", dest="excepted", default=None,
                        help="with --every-register, registers (a regular expression) left to the outputs")
    parser.add_argument("--start-equal", action="append", default=[],
                        help="GATED=REFERENCE, two registers of different names at the same power-on value")
    parser.add_argument("--lemma", action="append", default=[],
                        help="an invariant of the miter, the gated unit's names prefixed G. and the "
                             "reference's R., asserted in every step and so proved with the rest")
    parser.add_argument("--clock-steps", action="store_true",
                        help="drive the clocks so that every step is an edge of one of them")
    parser.add_argument("--qualify", action="append", default=[],
                        help="VALID=OUTPUT[,OUTPUT...]: outputs compared only while both copies' VALID output is set")
    parser.add_argument("--outputs-only", action="store_true",
                        help="assert the outputs alone, not the held registers")
    args = parser.parse_args()

    out = args.out.resolve()
    work = out / "work"
    for folder in ("reference", "gated", "work"):
        (out / folder).mkdir(parents=True, exist_ok=True)
    (work / "stubs.sv").write_text(CELL_STUBS + (MODELS / "formal_helpers_stub.sv").read_text())

    # reference copy, every module and the package renamed
    reference_files = source_files(args.reference)
    names = defined_names(reference_files)
    for source in reference_files:
        (out / "reference" / source.name).write_text(strip_assertions(rename(source.read_text(), names, "reference_")))
    gated_files = source_files(args.rtl)
    for source in gated_files:
        (out / "gated" / source.name).write_text(strip_assertions(source.read_text()))

    if args.edit:
        file_name, gate, kind = args.edit.split(":")
        target = out / "gated" / file_name
        target.write_text(edit_gate(target.read_text(), gate, kind))

    unit = args.unit
    if unit in WRAPPERS:
        write_wrapper(out, unit)

    reference_top = f"reference_{unit}"
    reference_list = source_files(out / "reference")
    gated_list = source_files(out / "gated")
    stub = work / "stubs.sv"
    reference = netlist("reference", reference_list, reference_top, stub, work)
    gated = netlist("gated", gated_list, unit, stub, work)

    # ports
    ports = {}
    for name, port in reference["ports"].items():
        ports[name] = (port["direction"], len(port["bits"]))
    gated_ports = {name: (port["direction"], len(port["bits"])) for name, port in gated["ports"].items()}
    report = []
    for name, (direction, width) in gated_ports.items():
        if name not in ports:
            if direction != "input":
                report.append(f"output {name} of the gated unit only, not compared")
                continue
            report.append(f"input {name} of the gated unit only, left free")
            ports[name] = (direction, width)
        elif ports[name] != gated_ports[name]:
            raise SystemExit(f"port {name} differs: {ports[name]} against {gated_ports[name]}")
    for name in reference["ports"]:
        if name not in gated_ports:
            raise SystemExit(f"port {name} of the reference is missing in the gated unit")

    reference_registers, reference_macros = registers(reference)
    gated_registers, gated_macros = registers(gated)
    if sorted(reference_macros) != sorted(gated_macros):
        raise SystemExit(f"macros differ: {reference_macros} against {gated_macros}")

    clocks = [name for name, (direction, width) in ports.items()
              if direction == "input" and width == 1 and re.search(r"(^|_)clk$", name)] if args.clock_steps else []
    lines = ["module gating_miter", "  import router_pkg::*;", "("]
    port_lines = []
    for name, (direction, width) in ports.items():
        if direction == "input" and name not in clocks:
            port_lines.append(f"  input  logic [{width - 1}:0] {name}")
    lines.append(",\n".join(port_lines))
    lines.append(");")
    lines.append("")
    if clocks:
        lines.append("  // clocks, an edge in every step")
        for name in clocks:
            lines.append(f"  logic {name};")
        lines.append("")
        lines.append(f"  formal_clocks #(.COUNT({len(clocks)})) u_clocks (")
        lines.append("    .clocks({" + ", ".join(clocks) + "})")
        lines.append("  );")
        lines.append("")

    for copy in ("reference", "gated"):
        for name, (direction, width) in ports.items():
            if direction == "output":
                lines.append(f"  logic [{width - 1}:0] {copy}_{name};")
    lines.append("")
    for copy, module_name, own_ports in (("reference", reference_top, reference["ports"]),
                                         ("gated", unit, gated["ports"])):
        connections = []
        for name in own_ports:
            if name not in ports:
                connections.append(f"    .{name}()")
                continue
            direction = ports[name][0]
            connections.append(f"    .{name}({copy}_{name})" if direction == "output" else f"    .{name}({name})")
        lines.append(f"  {module_name} u_{copy} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    lines.append("  logic first;")
    lines.append("")
    lines.append("  initial_step u_initial_step (")
    lines.append("    .first(first)")
    lines.append("  );")
    lines.append("")

    # a bad copy's closing guess is checked at the gate's next edge, so no
    # difference counts while one is unconfirmed
    pending = []
    if args.edit and args.edit.endswith(":early"):
        gate = args.edit.split(":")[1]
        for cell_name, cell in gated["cells"].items():
            match = re.match(rf"^(.*?){gate}\.u_cell$", cell_name)
            if match and cell["type"] == "sg13g2_slgcp_1":
                pending.append(f"u_gated.{path(match.group(1) + 'gating_early_pending')}")
        if not pending:
            raise SystemExit("the edited gate is not found in the netlist")
    lines.append("  logic counted;")
    lines.append("")
    lines.append("  assign counted = !(" + (" || ".join(pending) if pending else "1'b0") + ");")
    lines.append("")

    # registers of both copies
    compared = []
    started = []
    for name, info in reference_registers.items():
        other = gated_registers.get(name)
        if other is None or other["width"] != info["width"]:
            report.append(f"register {name} of the reference has no register of its name in the gated unit")
            continue
        width = info["width"]
        every = args.every_register and not (args.excepted and re.search(args.excepted, name))
        held = mask(info["flags"], {"held", "always"} if every else {"held"})
        both = mask(info["flags"], {"held", "always"}) & mask(other["flags"], {"held", "always"})
        tag = label(name)
        lines.append(f"  logic [{width - 1}:0] reference_q_{tag};")
        lines.append(f"  logic [{width - 1}:0] gated_q_{tag};")
        lines.append(f"  assign reference_q_{tag} = {{>>{{u_reference.{path(name)}}}}};")
        lines.append(f"  assign gated_q_{tag} = {{>>{{u_gated.{path(name)}}}}};")
        started.append((tag, width, both))
        if held and not args.outputs_only:
            unmatched = held & ~mask(other["flags"], {"held", "always"})
            if unmatched:
                report.append(f"register {name}: held bits {unmatched:#x} are no flops in the gated unit")
            compared.append((tag, width, held))

    # unpacked arrays that stay memories, each held under its write enable
    for name, memory in reference.get("memories", {}).items():
        width = memory["width"] * memory["size"]
        other = gated.get("memories", {}).get(name)
        packed = gated_registers.get(name)
        if other is not None and other["width"] * other["size"] == width:
            gated_value = f"{{>>{{u_gated.{path(name)}}}}}"
        elif other is None and packed is not None and packed["width"] == width:
            # a packed array in the gated unit, element 0 first as in the memory
            elements = ", ".join(f"u_gated.{path(name)}[{index}]" for index in range(memory["size"]))
            gated_value = f"{{{elements}}}"
            report.append(f"memory {name} of the reference paired with the packed array {name} of the gated unit")
        else:
            report.append(f"memory {name} of the reference has no memory of its name in the gated unit")
            continue
        tag = label(name)
        lines.append(f"  logic [{width - 1}:0] reference_q_{tag};")
        lines.append(f"  logic [{width - 1}:0] gated_q_{tag};")
        lines.append(f"  assign reference_q_{tag} = {{>>{{u_reference.{path(name)}}}}};")
        lines.append(f"  assign gated_q_{tag} = {gated_value};")
        full = (1 << width) - 1
        started.append((tag, width, full))
        if not args.outputs_only:
            compared.append((tag, width, full))
    lines.append("")

    lines.append("  // both copies from reset, every register at the same power-on value")
    lines.append("  always_comb begin")
    lines.append("    if (first) begin")
    for name, (direction, width) in ports.items():
        if direction == "input" and re.search(r"rst_n$", name):
            lines.append(f"      assume (!{name});")
    for pair in args.start_equal:
        gated_name, reference_name = pair.split("=")
        lines.append(f"      assume (u_gated.{path(gated_name)} == u_reference.{path(reference_name)});")
    for register in WRAPPER_RESET.get(unit, []):
        lines.append(f"      assume (!u_reference.{register} && !u_gated.{register});")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  // functional mode, in which the flops are not chained")
    lines.append("  always_comb begin")
    for name, (direction, width) in ports.items():
        if direction == "input" and name == "scan_en":
            lines.append(f"    assume (!{name});")
    lines.append("  end")
    lines.append("")
    lines.append("  always_comb begin")
    lines.append("    if (first) begin")
    for tag, width, both in started:
        lines.append(f"      assume ((reference_q_{tag} & {width}'h{both:x}) == (gated_q_{tag} & {width}'h{both:x}));")
    for macro, _ in reference_macros:
        for field in MACRO_FIELDS:
            lines.append(f"      assume (u_reference.{path(macro)}.{field} == u_gated.{path(macro)}.{field});")
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    if reference_macros:
        lines.append("  // one free word for both copies of each macro")
        lines.append("  always_comb begin")
        for macro, _ in reference_macros:
            lines.append(f"    assume (u_reference.{path(macro)}.fresh == u_gated.{path(macro)}.fresh);")
        lines.append("  end")
        lines.append("")

    qualified = {}
    for rule in args.qualify:
        valid, names = rule.split("=")
        for name in names.split(","):
            if name not in ports or valid not in ports:
                raise SystemExit(f"--qualify names an unknown output: {rule}")
            qualified[name] = valid
            report.append(f"output {name} and its register compared only while {valid} is set")
    lines.append("  // outputs")
    lines.append("  always_comb begin")
    lines.append("    if (counted) begin")
    for name, (direction, width) in ports.items():
        if direction == "output" and name in gated_ports:
            valid = qualified.get(name)
            condition = f"!reference_{valid} || " if valid else ""
            lines.append(f"      output_{label(name)}: assert ({condition}reference_{name} == gated_{name});")
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    if compared:
        lines.append("  // registers that the reference holds under an enable or a gate")
        lines.append("  always_comb begin")
        lines.append("    if (counted) begin")
        for tag, width, held in compared:
            valid = qualified.get(tag)
            condition = f"!reference_{valid} || " if valid else ""
            lines.append(f"      register_{tag}: assert ({condition}(reference_q_{tag} & {width}'h{held:x}) == "
                         f"(gated_q_{tag} & {width}'h{held:x}));")
        lines.append("    end")
        lines.append("  end")
        lines.append("")

    if args.lemma:
        lines.append("  // invariants that the induction needs")
        lines.append("  always_comb begin")
        lines.append("    if (counted) begin")
        for index, lemma in enumerate(args.lemma):
            expression = re.sub(r"\bR\.", "u_reference.", re.sub(r"\bG\.", "u_gated.", lemma))
            lines.append(f"      lemma_{index}: assert ({expression});")
        lines.append("    end")
        lines.append("  end")
        lines.append("")

    if reference_macros:
        lines.append("  // macro accesses")
        lines.append("  always_comb begin")
        lines.append("    if (counted) begin")
        for macro, _ in reference_macros:
            for field in MACRO_CHECKED:
                lines.append(f"      macro_{label(macro)}_{field}: assert (u_reference.{path(macro)}.{field} == "
                             f"u_gated.{path(macro)}.{field});")
        lines.append("    end")
        lines.append("  end")
        lines.append("")

    lines.append("endmodule")
    (out / "gating_miter.sv").write_text("\n".join(lines) + "\n")

    model_files = [MODELS / "clock_gate_cell.sv", MODELS / "sram_512x32_pair.sv",
                   MODELS / "sram_512x64_pair.sv", MODELS / "formal_helpers_stub.sv"]
    read_files = [str(f) for f in model_files] + [str(f) for f in reference_list] + \
        [str(f) for f in gated_list] + [str(out / "gating_miter.sv")]
    engine = args.engine
    mode = "prove"
    options = ["mode prove", "multiclock on"]
    if engine.startswith("smtbmc"):
        options.append(f"depth {args.depth}")
    if engine.startswith("bmc:"):
        engine = engine[4:]
        options = ["mode bmc", "multiclock on", f"depth {args.depth}"]
    sby = ["[options]"] + options + ["", "[engines]", engine, "", "[script]",
           "read_slang --top gating_miter " + " ".join(read_files),
           f"read_verilog -formal -overwrite {MODELS / 'formal_helpers.v'}",
           "hierarchy -top gating_miter",
           "proc",
           "chformal -remove -assert -cover * gating_miter %d",
           "flatten",
           "memory -nomap",
           "memory_map",
           "opt_clean",
           ""]
    (out / "gating.sby").write_text("\n".join(sby))
    (out / "miter_report.txt").write_text(
        "\n".join(report + [f"{len(compared)} held registers compared",
                            f"{len(started)} registers started equal",
                            f"{len(reference_macros)} macros paired"]) + "\n")
    print("\n".join(report))
    print(f"{unit}: {len(compared)} held registers compared, {len(started)} started equal, "
          f"{len(reference_macros)} macros paired")


def write_wrapper(out, unit):
    for copy, prefix in (("reference", "reference_"), ("gated", "")):
        folder = out / copy
        text = (folder / "spike_router.sv").read_text()
        instance = re.search(rf"^\s*{prefix}dma_passthrough\s+u_\w+\s*\(", text, re.M)
        close_at = balanced(text, instance.end() - 1)
        end = text.index(";", close_at) + 1
        passthrough = text[instance.start():end]
        # the spine's names of the ports become the wrapper's
        passthrough = re.sub(r"\(dma_eastbound_in\)", "(eastbound_in)", passthrough)
        passthrough = re.sub(r"\(dma_eastbound_out\)", "(eastbound_out)", passthrough)
        passthrough = re.sub(r"\(dma_westbound_in\)", "(westbound_in)", passthrough)
        passthrough = re.sub(r"\(dma_westbound_out\)", "(westbound_out)", passthrough)
        (folder / f"{unit}_wrapper.sv").write_text(WRAPPERS[unit].format(prefix=prefix, passthrough=passthrough))


if __name__ == "__main__":
    main()
