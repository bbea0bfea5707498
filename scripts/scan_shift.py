#!/usr/bin/env python3
"""Writes the scan shift testbench for a stitched gate-level netlist."""

import argparse
import random
import re
import sys
from pathlib import Path

CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+(\w+)\s+(\d+) flops")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;")
INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*\s)\s*\((.*)$")
MODULE_LINE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)")
PATTERN_BITS = 96
SHIFT_PERIOD_NS = 10


def fail(message):
    print(f"scan_shift: FAIL, {message}")
    sys.exit(1)


def chain_lengths(report):
    lengths = {}
    for line in Path(report).read_text().splitlines():
        match = CHAIN_LINE.match(line)
        if match:
            lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not lengths:
        fail(f"no chain lines in {report}")
    return lengths


def read_netlist(path):
    """Modules defined, and for each the cells it instantiates, with a flag for
    instances that have no connections at all."""
    modules = {}
    ports = {}
    current = None
    for line in Path(path).read_text().splitlines():
        match = MODULE_LINE.match(line)
        if match:
            current = match.group(1)
            modules[current] = {}
            ports[current] = []
            continue
        if current is None:
            continue
        if line.strip().startswith("endmodule"):
            current = None
            continue
        match = PORT_LINE.match(line)
        if match:
            direction, high, low, name = match.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            ports[current].append((direction, name, width))
            continue
        match = INSTANCE_LINE.match(line)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
            cell = match.group(1)
            unconnected = match.group(3).strip() == ");"
            modules[current][cell] = modules[current].get(cell, True) and unconnected
    return modules, ports


def module_names(path):
    return {match.group(1) for match in map(MODULE_LINE.match, Path(path).read_text().splitlines()) if match}


def clock_gate_model(name):
    # The kit's ICG latches ENA or SE while CLK is low.
    return (f"module {name} (GCLK, ENA, SE, CLK);\n"
            "  output GCLK;\n"
            "  input ENA, SE, CLK;\n"
            "  reg enable;\n"
            "  always @(CLK or ENA or SE)\n"
            "    if (!CLK)\n"
            "      enable = ENA | SE;\n"
            "  assign GCLK = CLK & enable;\n"
            "endmodule\n")


def testbench(level, ports, expected, cycles):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    connections = []
    chain_count = 0
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{name};")
        connections.append(f"    .{name}({name})")
        if name == "scan_in":
            chain_count = width
    if chain_count == 0:
        fail(f"{level} has no scan_in port")
    lines.append("")
    lines.append(f"  {level} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # patterns and expected lengths
    generator = random.Random(level)
    lines.append(f"  reg [{PATTERN_BITS - 1}:0] pattern [0:{chain_count - 1}];")
    lines.append(f"  integer length [0:{chain_count - 1}];")
    lines.append("  integer cycle, chain, errors, unknowns, checked;")
    lines.append("  reg expected_bit;")
    lines.append("")
    lines.append("  initial begin")
    for chain in range(chain_count):
        bits = generator.getrandbits(PATTERN_BITS)
        lines.append(f"    pattern[{chain}] = {PATTERN_BITS}'h{bits:0{PATTERN_BITS // 4}x};")
        lines.append(f"    length[{chain}] = {expected[chain]};")

    # every other input held low, clocks low, shift selected
    for direction, name, width in ports:
        if direction == "input":
            value = "1'b1" if name == "scan_en" else f"{width}'d0"
            lines.append(f"    {name} = {value};")
    lines.append("    errors = 0;")
    lines.append("    unknowns = 0;")
    lines.append("    checked = 0;")
    lines.append("")

    # Each cycle samples scan_out before driving the next scan_in bit. Bit k goes
    # in ahead of edge k, so it is seen after edge k + length - 1.
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      #{SHIFT_PERIOD_NS // 5};")
    lines.append(f"      for (chain = 0; chain < {chain_count}; chain = chain + 1) begin")
    lines.append(f"        if (cycle >= length[chain] && cycle < length[chain] + {PATTERN_BITS}) begin")
    lines.append("          expected_bit = pattern[chain][cycle - length[chain]] ^ length[chain][0];")
    lines.append("          checked = checked + 1;")
    lines.append("          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin")
    lines.append("            unknowns = unknowns + 1;")
    lines.append("            if (unknowns <= 5)")
    lines.append("              $display(\"scan_shift: chain %0d is unknown at cycle %0d\", chain, cycle);")
    lines.append("          end else if (scan_out[chain] !== expected_bit) begin")
    lines.append("            errors = errors + 1;")
    lines.append("            if (errors <= 5)")
    lines.append("              $display(\"scan_shift: chain %0d gives %b at cycle %0d, expected %b\", chain, scan_out[chain], cycle, expected_bit);")
    lines.append("          end")
    lines.append("        end")
    lines.append(f"        scan_in[chain] = cycle < {PATTERN_BITS} ? pattern[chain][cycle] : 1'b0;")
    lines.append("      end")
    clocks = [name for _, name, _ in ports if name.endswith("_clk")]
    lines.append(f"      #{SHIFT_PERIOD_NS // 2 - SHIFT_PERIOD_NS // 5};")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append(f"      #{SHIFT_PERIOD_NS // 2};")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append("    end")
    lines.append("")
    lines.append(f"    if (checked != {sum(PATTERN_BITS for _ in range(chain_count))})")
    lines.append("      errors = errors + 1;")
    lines.append("    $display(\"scan_shift: %0d bits checked, %0d wrong, %0d unknown\", checked, errors, unknowns);")
    lines.append("    if (errors == 0 && unknowns == 0)")
    lines.append("      $display(\"scan_shift: PASS\");")
    lines.append("    else")
    lines.append("      $display(\"scan_shift: FAIL\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-report")
    parser.add_argument("--cells", required=True, help="cell models from the kit's Liberty")
    parser.add_argument("--memories", nargs="*", default=[])
    parser.add_argument("--outdir", required=True)
    args = parser.parse_args()
    outdir = Path(args.outdir)

    # expected chain lengths
    lengths = chain_lengths(args.report)
    netlists = [args.netlist]
    if args.level == "rop_write":
        if not args.slice_netlist or not args.slice_report:
            fail("the top needs the slice's stitched netlist and its chain report")
        slice_lengths = chain_lengths(args.slice_report)
        # scan_in[2s + k] enters slice s as its chain k
        for chain in range(8):
            lengths[chain] = slice_lengths[chain % 2]
        netlists.append(args.slice_netlist)

    # every module the netlists use must have a model
    defined = module_names(args.cells)
    for memory in args.memories:
        defined |= module_names(memory)
    used = {}
    all_ports = {}
    for netlist in netlists:
        modules, ports = read_netlist(netlist)
        defined |= set(modules)
        all_ports.update(ports)
        for cells in modules.values():
            for cell, unconnected in cells.items():
                used[cell] = used.get(cell, True) and unconnected
    if args.level not in all_ports:
        fail(f"no module {args.level} in {args.netlist}")

    extra = []
    missing = []
    for cell in sorted(used):
        if cell in defined:
            continue
        if cell.startswith("ICG"):
            extra.append(clock_gate_model(cell))
        elif used[cell]:
            # taps and fill, which have no signal pins
            extra.append(f"module {cell} ();\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    (outdir / "extra_cells.v").write_text("// Written by scripts/scan_shift.py\n" + "\n".join(extra))

    ports = all_ports[args.level]
    width = {name: bits for _, name, bits in ports}
    chain_count = width.get("scan_in", 0)
    if width.get("scan_out") != chain_count:
        fail("scan_in and scan_out differ in width")
    absent = [chain for chain in range(chain_count) if chain not in lengths]
    if absent:
        fail(f"no expected length for chains {absent}")
    expected = [lengths[chain][1] for chain in range(chain_count)]
    cycles = max(expected) + PATTERN_BITS + 2
    (outdir / "scan_shift_tb.sv").write_text("// Written by scripts/scan_shift.py\n" + testbench(args.level, ports, expected, cycles))

    files = [args.cells, str(outdir / "extra_cells.v")] + args.memories + netlists + [str(outdir / "scan_shift_tb.sv")]
    (outdir / "files.f").write_text("\n".join(files) + "\n")
    for chain in range(chain_count):
        print(f"scan_shift: chain {chain:2d} expects {expected[chain]} flops, {'inverted' if expected[chain] % 2 else 'not inverted'}")


if __name__ == "__main__":
    main()
