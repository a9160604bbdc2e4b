#!/usr/bin/env python3
"""Scan shift testbench"""

import argparse
import json
import os
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")


def fail(message):
    print(f"scan shift bench: {message}")
    sys.exit(1)


def read_ports(netlist, module):
    """Return (direction, width, name) for each port of a module in a netlist"""
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith(f"module {module} ") or line.startswith(f"module {module}("):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(2) else 1
                ports.append((match.group(1), width, match.group(4)))
            elif line.strip().startswith(("wire", "endmodule")) or (ports and not line.strip()):
                break
    if not ports:
        fail(f"module {module} not found in {netlist}")
    return ports


def read_masters(netlist):
    masters = set()
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"^\s*(\w+)\s+\S+\s*\(", line)
            if match and match.group(1) != "module":
                masters.add(match.group(1))
    return masters


def read_chains(path):
    if not os.path.exists(path):
        fail(f"missing chain record {path}")
    with open(path) as handle:
        record = json.load(handle)
    chains = {}
    spares = sum(1 for chain in record["chains"] for name in chain["flops"] if re.search(r"(^|\.)spare_", name))
    print(f"scan shift bench: {path}, {len(record['chains'])} chains, {spares} spare flip-flops among them")
    for chain in record["chains"]:
        if chain["length"] != len(chain["flops"]):
            fail(f"{path}: chain {chain['index']} records {chain['length']} flip-flops but lists {len(chain['flops'])}")
        chains[chain["index"]] = (chain["length"], bool(chain["inverting"]))
    return chains


def declarations(ports):
    lines = []
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        size = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {kind} {size}{name};")
    return lines


def write_bench(path, top, ports, chains, extra_cycles, period_ns):
    scan_width = next(width for _, width, name in ports if name == "scan_in")
    longest = max(length for length, _ in chains.values())
    cycles = longest + extra_cycles
    lengths = ", ".join(str(chains[index][0]) for index in range(scan_width))
    inverting = ", ".join(str(int(chains[index][1])) for index in range(scan_width))
    inputs = [name for direction, _, name in ports
              if direction == "input" and name not in ("clk", "scan_en", "scan_in")]
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines = ["// Scan shift testbench", "", "module scan_shift_tb;", ""]
    lines += declarations(ports)
    lines += ["",
              f"  localparam int CHAINS = {scan_width};",
              f"  localparam int CYCLES = {cycles};",
              f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
              f"  localparam bit INVERTING [CHAINS] = '{{{inverting}}};",
              "",
              f"  {top} u_dut (",
              connections,
              "  );",
              "",
              "  // Generate a different pseudo-random bit stream for every chain",
              "  function automatic logic pattern(int chain, int cycle);",
              "    logic [31:0] mix;",
              "    mix = (cycle + 1) * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca6b;",
              "    mix = mix ^ (mix >> 15);",
              "    mix = mix * 32'h2c1b3c6d;",
              "    mix = mix ^ (mix >> 12);",
              "    return mix[3] ^ mix[11] ^ mix[20];",
              "  endfunction",
              "",
              "  int checked [CHAINS];",
              "  int mismatches [CHAINS];",
              "  int failed_chains;",
              "  logic expected;",
              "",
              "  initial begin",
              "    clk = 1'b0;",
              "    scan_en = 1'b1;",
              "    scan_in = '0;"]
    lines += [f"    {name} = '0;" for name in inputs]
    lines += ["    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      checked[chain] = 0;",
              "      mismatches[chain] = 0;",
              "    end",
              f"    $display(\"scan shift: {top}, %0d chains, %0d shift cycles\", CHAINS, CYCLES);",
              "",
              "    // Shift one bit per cycle into every chain and compare every scan_out",
              "    // once the first bit can have reached it",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      for (int chain = 0; chain < CHAINS; chain++) begin",
              "        scan_in[chain] = pattern(chain, cycle);",
              "      end",
              f"      #({period_ns / 2.0:g}) clk = 1'b1;",
              f"      #({period_ns / 2.0:g}) clk = 1'b0;",
              "      for (int chain = 0; chain < CHAINS; chain++) begin",
              "        if (cycle >= LENGTH[chain] - 1) begin",
              "          expected = pattern(chain, cycle - LENGTH[chain] + 1) ^ INVERTING[chain];",
              "          checked[chain]++;",
              "          if (scan_out[chain] !== expected) begin",
              "            if (mismatches[chain] < 3) begin",
              "              $display(\"scan shift: chain %0d cycle %0d: scan_out %b, expected %b\",",
              "                       chain, cycle, scan_out[chain], expected);",
              "            end",
              "            mismatches[chain]++;",
              "          end",
              "        end",
              "      end",
              "      if ((cycle + 1) % 100 == 0) begin",
              "        $display(\"scan shift: cycle %0d of %0d\", cycle + 1, CYCLES);",
              "      end",
              "    end",
              "",
              "    // Report every chain",
              "    failed_chains = 0;",
              "    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      $display(\"scan shift: chain %0d, length %0d, %s, %0d bits checked, %0d wrong\", chain,",
              "               LENGTH[chain], INVERTING[chain] ? \"inverting\" : \"not inverting\",",
              "               checked[chain], mismatches[chain]);",
              "      if (mismatches[chain] != 0 || checked[chain] == 0) begin",
              "        failed_chains++;",
              "      end",
              "    end",
              "    if (failed_chains != 0) begin",
              "      $display(\"SCAN SHIFT FAIL: %0d of %0d chains\", failed_chains, CHAINS);",
              "      $fatal(1, \"scan shift failed\");",
              "    end",
              "    $display(\"SCAN SHIFT PASS: %0d chains\", CHAINS);",
              "    $finish;",
              "  end",
              "",
              "endmodule",
              ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write a scan shift testbench for a placed netlist.")
    parser.add_argument("--netlist", required=True, action="append",
                        help="placed, stitched netlist, the tested module's first, then those it instantiates")
    parser.add_argument("--top", required=True, help="module to test")
    parser.add_argument("--chains", required=True, help="chain record of the module's own chains")
    parser.add_argument("--partition-chains", help="chain record of the partition, for the chains through its copies")
    parser.add_argument("--chains-per-partition", type=int, default=8)
    parser.add_argument("--extra-cycles", type=int, default=100, help="cycles shifted past the longest chain")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--max-length", type=int, help="longest chain allowed, in flip-flops")
    parser.add_argument("--out", required=True, help="folder for the bench")
    args = parser.parse_args()

    for path in args.netlist:
        if not os.path.exists(path):
            fail(f"missing netlist {path}")
    os.makedirs(args.out, exist_ok=True)
    ports = read_ports(args.netlist[0], args.top)
    scan_width = next((width for _, width, name in ports if name == "scan_in"), 0)
    if not scan_width:
        fail(f"{args.top} has no scan_in port")
    chains = read_chains(args.chains)

    # Expect each partition chain at the top ports of its copy
    if args.partition_chains:
        partition_chains = read_chains(args.partition_chains)
        for index in range(scan_width):
            if index not in chains:
                chains[index] = partition_chains[index % args.chains_per_partition]
    missing = [index for index in range(scan_width) if index not in chains]
    if missing:
        fail(f"chains {missing} are not recorded")

    # Hold every chain to the balance limit
    if args.max_length is not None:
        lengths = [chains[index][0] for index in range(scan_width)]
        over = [index for index in range(scan_width) if chains[index][0] > args.max_length]
        print(f"scan shift bench: {args.top}, chain lengths {min(lengths)} to {max(lengths)}, "
              f"at most {args.max_length} allowed")
        if over:
            fail(f"chains {over} are longer than {args.max_length} flip-flops")

    # Give the physical-only cells empty models
    masters = set().union(*(read_masters(path) for path in args.netlist))
    with open(os.path.join(args.out, "physical_cells.v"), "w") as handle:
        for master in sorted(m for m in masters if PHYSICAL.match(m)):
            handle.write(f"module {master};\nendmodule\n")

    write_bench(os.path.join(args.out, "scan_shift_tb.sv"), args.top, ports, chains,
                args.extra_cycles, args.period_ns)
    print(f"scan shift bench: {args.top}, {scan_width} chains, longest "
          f"{max(length for length, _ in chains.values())}, written to {args.out}")


if __name__ == "__main__":
    main()
