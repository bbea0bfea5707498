#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist and writes their shift testbench."""

import argparse
import random
import re
import sys
import time
from pathlib import Path

CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+(\w+)\s+(\d+) flops\s+[\d.]+ um\s+(\S+) to (\S+)$")
ORDER_LINE = re.compile(r"^order of chain (\d+)$")
MEMBER_LINE = re.compile(r"^  (\S+)$")
OTHER_LINE = re.compile(r"^(design \w+|flop to flop wire, .*)$")
MODULE_LINE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][\w]+|\d+|\S")
CONSTANT = re.compile(r"^(\d+)'[bBoOdDhH]")
PATTERN_BITS = 96
SHIFT_PERIOD_NS = 10

# chains of each level that pass through a hardened block, as the block's master
# and its chains a copy: scan_in[n * s + k] enters copy s as its chain k
BLOCK_CHAINS = {"rop_slice": None, "rop_write": ("rop_slice", 2)}


def fail(message):
    print(f"scan_shift: FAIL, {message}")
    sys.exit(1)


def read_report(report):
    """Chains of a stitch report, each with its clock, length, end flops and the
    order of its flops where the report lists it."""
    chains = {}
    order = None
    for number, line in enumerate(Path(report).read_text().splitlines(), 1):
        match = CHAIN_LINE.match(line)
        if match:
            chain = int(match.group(1))
            chains[chain] = {"clock": match.group(2), "length": int(match.group(3)),
                             "first": plain_name(match.group(4)), "last": plain_name(match.group(5)), "order": None}
            continue
        match = ORDER_LINE.match(line)
        if match:
            chain = int(match.group(1))
            if chain not in chains or chains[chain]["order"] is not None:
                fail(f"{report} line {number}: order of chain {chain} without its chain line, or twice")
            order = chains[chain]["order"] = []
            continue
        match = MEMBER_LINE.match(line)
        if match and order is not None:
            order.append(plain_name(match.group(1)))
            continue
        if not OTHER_LINE.match(line):
            fail(f"{report} line {number} not understood: {line.strip()}")
    if not chains:
        fail(f"no chain lines in {report}")

    # the order must agree with the chain's own line
    for chain, entry in chains.items():
        listed = entry["order"]
        if listed is None:
            continue
        ends = (listed[0], listed[-1]) if listed else (None, None)
        if len(listed) != entry["length"] or ends != (entry["first"], entry["last"]):
            fail(f"{report}: chain {chain} lists {len(listed)} flops from {ends[0]} to {ends[1]}, "
                 f"its chain line {entry['length']} from {entry['first']} to {entry['last']}")
    return chains


def plain_name(name):
    """Instance name without the escapes of the database or of Verilog"""
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.instances = {}


def read_netlist(path):
    """Modules of a flat structural netlist, with every instance's pins as lists of
    net bits, most significant first"""
    modules = {}
    module = None
    statement = []
    for token in TOKEN.findall(Path(path).read_text()):
        if token == "endmodule" and not statement:
            module = None
        elif token == ";":
            if not statement:
                continue
            if statement[0] == "module":
                module = modules[statement[1]] = Module(statement[1])
            elif module is None:
                fail(f"{path}: '{' '.join(statement[:6])}' outside a module")
            else:
                read_statement(path, module, statement)
            statement = []
        else:
            statement.append(token)
    if statement or module is not None:
        fail(f"{path} ends inside a module")
    return modules


def read_statement(path, module, tokens):
    keyword = tokens[0]
    if keyword in ("input", "output", "inout", "wire"):
        position = 1
        width = 1
        if tokens[1] == "[":
            high, low = int(tokens[2]), int(tokens[4])
            width = abs(high - low) + 1
            position = 6
        for name in tokens[position:]:
            if name == ",":
                continue
            name = name.lstrip("\\")
            if width > 1:
                module.ranges[name] = (high, low)
            if keyword != "wire":
                module.ports.append((keyword, name, width))
        return

    # cell name ( .pin(expression), ... )
    if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")" or not re.match(r"^[A-Za-z_]", tokens[0]):
        fail(f"{path}: cannot read '{' '.join(tokens[:6])}' in {module.name}")
    cell, name = tokens[0], tokens[1].lstrip("\\")
    pins = {}
    position = 3
    while tokens[position] != ")":
        if tokens[position] != "." or tokens[position + 2] != "(":
            fail(f"{path}: {name} has a connection that is not by name")
        pin = tokens[position + 1]
        bits, position = read_expression(path, module, tokens, position + 3)
        if tokens[position] != ")":
            fail(f"{path}: {name}.{pin} is not closed")
        pins[pin] = bits
        position += 1
        if tokens[position] == ",":
            position += 1
    module.instances[name] = (cell, pins)


def read_expression(path, module, tokens, position):
    token = tokens[position]
    if token == ")":
        return [], position
    if token == "{":
        bits = []
        position += 1
        while True:
            part, position = read_expression(path, module, tokens, position)
            bits += part
            if tokens[position] == "}":
                return bits, position + 1
            if tokens[position] != ",":
                fail(f"{path}: cannot read a concatenation at '{' '.join(tokens[position - 2:position + 3])}'")
            position += 1
    constant = CONSTANT.match(token)
    if constant:
        return [f"constant {token}"] * int(constant.group(1)), position + 1
    if token.startswith("\\"):
        return [token[1:]], position + 1
    if tokens[position + 1] == "[":
        high = int(tokens[position + 2])
        if tokens[position + 3] == "]":
            return [f"{token}[{high}]"], position + 4
        low = int(tokens[position + 4])
        step = -1 if high >= low else 1
        return [f"{token}[{bit}]" for bit in range(high, low + step, step)], position + 6
    if token in module.ranges:
        high, low = module.ranges[token]
        step = -1 if high >= low else 1
        return [f"{token}[{bit}]" for bit in range(high, low + step, step)], position + 1
    return [token], position + 1


def pin_bit(module, pin, bit):
    """Index of a bit of a vector pin in its list of net bits"""
    high, low = module.ranges.get(pin, (0, 0))
    return high - bit if high >= low else bit - high


class ScanNetlist:
    """Scan inputs on every net of one level, and the net on which a chain goes on
    from each"""

    def __init__(self, module, blocks):
        self.loads = {}
        self.outputs = {}
        self.flops = []
        self.block_outputs = {}
        self.chain_of = {}
        for name, (cell, pins) in module.instances.items():
            if cell.startswith("SDFH"):
                self.flops.append(name)
                self.connect(pins, "SI", ("flop", name))
                self.outputs[name] = pins.get("QN", [None])[0]
            elif cell.startswith(("BUF", "HB")):
                self.connect(pins, "A", ("buffer", name))
                self.outputs[name] = pins.get("Y", [None])[0]
            elif cell.startswith("INV"):
                self.connect(pins, "A", ("inverter", name))
                self.outputs[name] = pins.get("Y", [None])[0]
            elif cell.startswith(("DHL", "DLL")):
                self.connect(pins, "D", ("lockup", name))
                self.outputs[name] = pins.get("Q", [None])[0]
            elif cell in blocks:
                block = blocks[cell]
                for pin in ("scan_in", "scan_out"):
                    bits = pins.get(pin, [])
                    for bit in range(len(bits)):
                        net = bits[pin_bit(block, pin, bit)]
                        if pin == "scan_in":
                            self.loads.setdefault(net, []).append(("block", (name, bit)))
                        else:
                            self.block_outputs[(name, bit)] = net
        self.scan_outputs = {}
        for direction, name, width in module.ports:
            if name == "scan_out":
                for bit in range(width):
                    self.scan_outputs[f"scan_out[{bit}]" if width > 1 else "scan_out"] = bit

    def connect(self, pins, pin, load):
        for net in pins.get(pin, []):
            self.loads.setdefault(net, []).append(load)

    def scan_loads(self, net):
        """Flops, blocks and scan_out ports that a net feeds, through buffers,
        inverters and lockup latches, with the inverters and latches on the way"""
        found = []
        pending = [(net, 0, 0, 0)]
        visited = set()
        while pending:
            net, inverters, lockups, buffers = pending.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            if net in self.scan_outputs:
                found.append(("port", self.scan_outputs[net], inverters, lockups, buffers))
            for kind, target in self.loads.get(net, ()):
                if kind in ("flop", "block"):
                    found.append((kind, target, inverters, lockups, buffers))
                else:
                    pending.append((self.outputs[target], inverters + (kind == "inverter"),
                                    lockups + (kind == "lockup"), buffers + (kind == "buffer")))
        return found

    def trace(self, chain, block_chains):
        """Flops of a chain in shift order from its scan_in port, with the inverters,
        lockup latches and buffers on it"""
        members = []
        counts = [0, 0, 0]
        net = f"scan_in[{chain}]"
        where = net
        entered = set()
        while True:
            loads = self.scan_loads(net)
            if not loads:
                fail(f"chain {chain}: {where} feeds no scan input after {len(members)} flops")
            if len(loads) > 1:
                names = ", ".join(str(load[1]) for load in loads[:3])
                fail(f"chain {chain}: {where} feeds {len(loads)} scan inputs ({names}) after {len(members)} flops")
            kind, target, inverters, lockups, buffers = loads[0]
            counts = [counts[0] + inverters, counts[1] + lockups, counts[2] + buffers]
            if kind == "port":
                if target != chain:
                    fail(f"chain {chain} leaves on scan_out[{target}] after {len(members)} flops")
                return members, counts
            if kind == "flop":
                if target in self.chain_of:
                    fail(f"chain {chain}: {target} after {len(members)} flops is already on chain {self.chain_of[target]}")
                self.chain_of[target] = chain
                members.append(target)
                net = self.outputs[target]
                where = f"{target}/QN"
                continue

            # chain k of a block copy s is chain n * s + k here
            instance, bit = target
            number = re.search(r"(\d+)", instance)
            if block_chains is None or number is None:
                fail(f"chain {chain} enters {instance}, which has no chains of its own here")
            per_copy, inner = block_chains
            if per_copy * int(number.group(1)) + bit != chain or target in entered:
                fail(f"chain {chain} enters {instance} as its chain {bit}")
            entered.add(target)
            inner_members, inner_counts = inner[bit]
            members += [f"{instance}/{name}" for name in inner_members]
            counts = [total + extra for total, extra in zip(counts, inner_counts)]
            net = self.block_outputs.get(target)
            where = f"{instance}/scan_out[{bit}]"


def compare_order(chain, traced, entry, report):
    listed = entry["order"]
    if listed is None:
        fail(f"chain {chain}: {report} does not list the order of its flops")
    for position, (netlist_name, report_name) in enumerate(zip(traced, listed), 1):
        if netlist_name != report_name:
            fail(f"chain {chain}, flop {position} of {len(listed)}: {netlist_name} in the netlist, {report_name} in the report")
    if len(traced) != len(listed):
        fail(f"chain {chain} holds {len(traced)} flops in the netlist and {len(listed)} in the report")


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


def testbench(level, ports, expected, inverted, cycles):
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
    lines.append(f"  reg inverted [0:{chain_count - 1}];")
    lines.append("  integer cycle, chain, errors, unknowns, checked;")
    lines.append("  reg expected_bit;")
    lines.append("")
    lines.append("  initial begin")
    for chain in range(chain_count):
        bits = generator.getrandbits(PATTERN_BITS)
        lines.append(f"    pattern[{chain}] = {PATTERN_BITS}'h{bits:0{PATTERN_BITS // 4}x};")
        lines.append(f"    length[{chain}] = {expected[chain]};")
        lines.append(f"    inverted[{chain}] = 1'b{inverted[chain]};")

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
    lines.append("          expected_bit = pattern[chain][cycle - length[chain]] ^ inverted[chain];")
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
    start = time.monotonic()

    # stitch reports
    chains = read_report(args.report)
    netlists = [args.netlist]
    if args.level == "rop_write":
        if not args.slice_netlist or not args.slice_report:
            fail("the top needs the slice's stitched netlist and its chain report")
        netlists.append(args.slice_netlist)

    # every module the netlists use must have a model
    defined = module_names(args.cells)
    for memory in args.memories:
        defined |= module_names(memory)
    used = {}
    modules = {}
    for netlist in netlists:
        read = read_netlist(netlist)
        modules.update(read)
        defined |= set(read)
        for module in read.values():
            for cell, pins in module.instances.values():
                used[cell] = used.get(cell, True) and not any(pins.values())
    if args.level not in modules:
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

    ports = modules[args.level].ports
    width = {name: bits for _, name, bits in ports}
    chain_count = width.get("scan_in", 0)
    if width.get("scan_out") != chain_count:
        fail("scan_in and scan_out differ in width")

    # Chains traced from scan_in to scan_out and held to the report flop by flop.
    # A chain through a block copy is held to the block's report.
    block_chains = None
    block_report = {}
    if BLOCK_CHAINS[args.level]:
        block_name, per_copy = BLOCK_CHAINS[args.level]
        if block_name not in modules:
            fail(f"no module {block_name} in {args.slice_netlist}")
        block_report = read_report(args.slice_report)
        block_netlist = ScanNetlist(modules[block_name], {})
        block_width = {name: bits for _, name, bits in modules[block_name].ports}.get("scan_in", 0)
        inner = {chain: block_netlist.trace(chain, None) for chain in range(block_width)}
        check_all_chained(block_netlist, block_name)
        block_chains = (per_copy, inner)
    netlist = ScanNetlist(modules[args.level], {block_name: modules[block_name]} if block_chains else {})

    copies = {}
    if block_chains:
        for name, (cell, pins) in modules[args.level].instances.items():
            number = re.search(r"(\d+)", name)
            if cell == block_name and number:
                copies[int(number.group(1))] = name
    extra_chains = sorted(set(chains) - set(range(chain_count)))
    if extra_chains:
        fail(f"{args.report} lists chains {extra_chains}, which {args.level} does not have")

    expected = []
    inverted = []
    for chain in range(chain_count):
        members, counts = netlist.trace(chain, block_chains)
        if chain in chains:
            entry = chains[chain]
            compare_order(chain, members, entry, args.report)
        elif block_chains and chain // per_copy in copies and chain % per_copy in block_report:
            entry = block_report[chain % per_copy]
            if entry["order"] is not None:
                copy = copies[chain // per_copy]
                entry = dict(entry, order=[f"{copy}/{name}" for name in entry["order"]])
            compare_order(chain, members, entry, args.slice_report)
        else:
            fail(f"chain {chain} is in no stitch report")
        inverters, lockups, buffers = counts
        expected.append(len(members))
        inverted.append((len(members) + inverters) % 2)
        print(f"scan_shift: chain {chain:2d} {entry['clock']}, {len(members)} flops in the order of the report, "
              f"{inverters} inverters, {lockups} lockup latches, {buffers} buffers, {'inverted' if inverted[-1] else 'not inverted'}")
    check_all_chained(netlist, args.level)
    print(f"scan_shift: {chain_count} chains traced through {len(netlist.chain_of)} flops of {args.level}, "
          f"netlists read and traced in {time.monotonic() - start:.1f} s")

    cycles = max(expected) + PATTERN_BITS + 2
    (outdir / "scan_shift_tb.sv").write_text("// Written by scripts/scan_shift.py\n" + testbench(args.level, ports, expected, inverted, cycles))

    files = [args.cells, str(outdir / "extra_cells.v")] + args.memories + netlists + [str(outdir / "scan_shift_tb.sv")]
    (outdir / "files.f").write_text("\n".join(files) + "\n")


def check_all_chained(netlist, level):
    loose = [flop for flop in netlist.flops if flop not in netlist.chain_of]
    if loose:
        fail(f"{len(loose)} scan flops of {level} on no chain, {', '.join(loose[:3])} among them")


if __name__ == "__main__":
    main()
