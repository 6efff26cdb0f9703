#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PORT = re.compile(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][\w$]*$")

# Maximal-length LFSR taps by degree (Fibonacci form).
LFSR_TAPS = {
    11: (11, 9), 12: (12, 11, 10, 4), 13: (13, 12, 11, 8), 14: (14, 13, 12, 2), 15: (15, 14),
    16: (16, 15, 13, 4), 17: (17, 14), 18: (18, 11), 19: (19, 18, 17, 14), 20: (20, 17),
}
ALTERNATING = 32
WALKING = 32


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def verilog_name(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


# CHAIN LIST
# Lines are chain, position, instance and clock, tab separated. The first line is the header.
def read_chains(path):
    if not path.is_file():
        fail(f"chain list {path} is missing")
    chains = {}
    clocks = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("#"):
        fail(f"{path}: no header line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[2]:
            fail(f"{path}:{number}: cannot read '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        chains.setdefault(chain, {})
        if position in chains[chain]:
            fail(f"{path}:{number}: chain {chain} position {position} given twice")
        chains[chain][position] = unescape(fields[2])
        if clocks.setdefault(chain, fields[3]) != fields[3]:
            fail(f"{path}:{number}: chain {chain} is on {clocks[chain]} and {fields[3]}")
    ordered = {}
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            fail(f"{path}: chain {chain} positions are not 0 to {len(positions) - 1}")
        ordered[chain] = [positions[p] for p in range(len(positions))]
    return ordered, clocks


# NETLIST
def read_netlist(path, scan_cells):
    if not path.is_file():
        fail(f"netlist {path} is missing")
    ports = {}
    flops = {}
    with open(path) as handle:
        for line in handle:
            match = PORT.match(line)
            if match:
                width = 1 if match.group(2) is None else abs(int(match.group(2)) - int(match.group(3))) + 1
                ports[match.group(4)] = (match.group(1), width)
                continue
            match = INSTANCE.match(line)
            if match and any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in scan_cells):
                raw = match.group(2)
                flops[raw[1:] if raw.startswith("\\") else raw] = match.group(1)
    return ports, flops


# STIMULUS
# Alternating bits, then a one that walks across the chains, then a maximal-length sequence. The
# sequence makes the last bits that each flop holds a code of its position.
def lfsr_bits(degree, seed, count):
    taps = LFSR_TAPS[degree]
    state = seed
    bits = []
    for _ in range(count):
        bits.append(state & 1)
        feedback = 0
        for tap in taps:
            feedback ^= (state >> (degree - tap)) & 1
        state = (state >> 1) | (feedback << (degree - 1))
    return bits


def stream(chain, cycles, degree):
    bits = [(k + chain) % 2 for k in range(ALTERNATING)]
    bits += [1 if k == 2 * chain % WALKING else 0 for k in range(WALKING)]
    bits += lfsr_bits(degree, chain * 97 % ((1 << degree) - 1) + 1, cycles - len(bits))
    return bits


def hexadecimal(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return f"{len(bits)}'h{value:x}"


def write_bench(out, chains, ports, output_pin, window, degree, cycles, period):
    count = len(chains)
    half = period / 2
    lines = [
        "`timescale 1ns/1ps",
        "module doeskin_ipf_scan_tb;",
        "",
        "  reg clk = 1'b0;",
        "  reg reg_clk = 1'b0;",
        f"  reg [{count - 1}:0] scan_in = {count}'h0;",
        f"  wire [{count - 1}:0] scan_out;",
        "  integer errors = 0;",
        "  integer cycle;",
        "  integer position;",
        "",
    ]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("clk", "reg_clk", "scan_in", "scan_out"):
            continue
        if name == "scan_en":
            connections.append("    .scan_en(1'b1)")
        elif name in ("rst_n", "reg_rst_n"):
            connections.append(f"    .{name}(1'b1)")
        elif direction == "output":
            lines.append(f"  wire [{width - 1}:0] {name};")
            connections.append(f"    .{name}({name})")
        else:
            connections.append(f"    .{name}({width}'h0)")
    connections = ["    .clk(clk)", "    .reg_clk(reg_clk)", "    .scan_in(scan_in)",
                   "    .scan_out(scan_out)"] + connections
    lines += ["", "  doeskin_ipf dut (", ",\n".join(connections), "  );", ""]

    for chain in range(count):
        members = chains[chain]
        bits = stream(chain, cycles, degree)
        lines.append(f"  // CHAIN {chain}")
        lines.append(f"  localparam [{cycles - 1}:0] STREAM_{chain} = {hexadecimal(bits)};")
        lines.append(f"  wire [{len(members) - 1}:0] state_{chain};")
        for position, name in enumerate(members):
            lines.append(f"  assign state_{chain}[{position}] = dut.{verilog_name(name)}.{output_pin};")
        lines.append("")

    lines += [
        "  task automatic fault(input string text);",
        "    begin",
        "      errors = errors + 1;",
        "      if (errors <= 20)",
        "        $error(\"cycle %0d: %0s\", cycle, text);",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
    ]
    for chain in range(count):
        lines.append(f"      scan_in[{chain}] = STREAM_{chain}[cycle];")
    lines += [
        f"      #{half:g} clk = 1'b1;",
        "      reg_clk = 1'b1;",
        f"      #{half * 0.6:g};",
    ]
    # Every stage inverts from SI to its output, so the flop at position j holds the bit shifted in j
    # cycles before, inverted when j is even, and a chain of odd length inverts at scan_out.
    for chain in range(count):
        length = len(chains[chain])
        polarity = length % 2
        lines += [
            f"      if (cycle >= {length - 1} && scan_out[{chain}] !== (STREAM_{chain}[cycle - {length - 1}] ^ 1'b{polarity}))",
            f"        fault($sformatf(\"scan_out[{chain}] is %b, expected %b\", scan_out[{chain}],"
            f" STREAM_{chain}[cycle - {length - 1}] ^ 1'b{polarity}));",
            f"      if (cycle >= {cycles - window})",
            f"        for (position = 0; position < {length}; position = position + 1)",
            f"          if (state_{chain}[position] !== (STREAM_{chain}[cycle - position] ^ ~position[0]))",
            f"            fault($sformatf(\"chain {chain} position %0d holds %b, expected %b\", position,"
            f" state_{chain}[position], STREAM_{chain}[cycle - position] ^ ~position[0]));",
        ]
    lines += [
        f"      #{half * 0.4:g} clk = 1'b0;",
        "      reg_clk = 1'b0;",
        "    end",
        "",
        f"    $display(\"%0d shift cycles, {count} chains, %0d faults\", cycle, errors);",
        "    if (errors == 0)",
        "      $display(\"SCAN CHECK PASS\");",
        "    else",
        "      $error(\"SCAN CHECK FAIL\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Write a scan shift testbench from a stitched netlist and its chain list.")
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--scan-cell", action="append", default=[], help="master pattern of the scan flops")
    parser.add_argument("--output-pin", default="QN", help="scan flop output, which inverts SI")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    args = parser.parse_args()

    chains, clocks = read_chains(args.chains)
    ports, flops = read_netlist(args.netlist, args.scan_cell or ["SDF*"])

    # Every chain port pair has a chain, and every scan flop is in exactly one chain.
    count = ports.get("scan_in", ("", 0))[1]
    if not count or ports.get("scan_out") != ("output", count):
        fail(f"{args.netlist}: scan_in and scan_out ports of one width are missing")
    if sorted(chains) != list(range(count)):
        fail(f"{args.chains}: chains {sorted(chains)} do not match the {count} scan_in pins")
    seen = {}
    for chain, members in chains.items():
        for position, name in enumerate(members):
            if name not in flops:
                fail(f"chain {chain} position {position}: {name} is no scan flop of the netlist")
            if name in seen:
                fail(f"{name} is in chain {seen[name][0]} and chain {chain}")
            seen[name] = (chain, position)
    missing = sorted(set(flops) - set(seen))
    if missing:
        fail(f"{len(missing)} scan flops of the netlist are in no chain, such as {missing[0]}")

    longest = max(len(members) for members in chains.values())
    degree = next((d for d in sorted(LFSR_TAPS) if (1 << d) - 1 > longest + 16), None)
    if degree is None:
        fail(f"a chain of {longest} flops is longer than the sequences here")
    window = max(16, degree)
    cycles = longest + ALTERNATING + WALKING + window

    # The last window of cycles must give each flop of a chain a code of its own.
    for chain, members in chains.items():
        bits = stream(chain, cycles, degree)
        codes = set()
        for position in range(len(members)):
            codes.add(tuple(bits[cycle - position] for cycle in range(cycles - window, cycles)))
        if len(codes) != len(members):
            fail(f"chain {chain}: the stimulus does not tell its flops apart")

    write_bench(args.out, chains, ports, args.output_pin, window, degree, cycles, args.period)
    for chain in sorted(chains):
        length = len(chains[chain])
        print(f"chain {chain:2d}  {clocks[chain]:8s} {length:5d} flops, scan_out "
              f"{'inverted' if length % 2 else 'true'} after {length} shifts")
    print(f"{len(seen)} scan flops in {count} chains, {cycles} shift cycles, positions checked "
          f"over the last {window}")


if __name__ == "__main__":
    main()
