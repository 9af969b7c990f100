#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*;", re.M)
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")


def parse(path):
    text = Path(path).read_text()
    header_end = text.index(";")
    body = text[header_end + 1:]
    ports = []
    for direction, _, msb, lsb, name in PORT.findall(body):
        width = int(msb) - int(lsb) + 1 if msb else 0
        ports.append((direction, name, width))
    aliases = {}
    for left, right in ASSIGN.findall(body):
        aliases[left] = right
    cells = []
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        cells.append((cell, name, dict(CONNECTION.findall(pins))))
    return ports, aliases, cells


def canonical(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def trace(ports, aliases, cells, chains):
    loads = defaultdict(list)
    for cell, name, pins in cells:
        for pin, net in pins.items():
            loads[canonical(net, aliases)].append((cell, name, pin, pins))

    def next_stage(net):
        # Follow buffers and inverters from a net to the scan inputs or the chain's output port.
        found = []
        queue = [(net, 0)]
        visited = set()
        while queue:
            current, inversions = queue.pop(0)
            if current in visited:
                continue
            visited.add(current)
            for cell, name, pin, pins in loads[current]:
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", name, pins, inversions))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and "Y" in pins:
                    queue.append((canonical(pins["Y"], aliases), inversions + bool(INVERTER.match(cell))))
            for port_index in range(chains):
                if current == canonical(f"scan_out[{port_index}]", aliases):
                    found.append(("port", port_index, None, inversions))
        return found

    results = []
    for index in range(chains):
        net = canonical(f"scan_in[{index}]", aliases)
        length = 0
        inversions = 0
        clocks = set()
        while True:
            stages = next_stage(net)
            if len(stages) != 1:
                names = [str(stage[1]) for stage in stages]
                raise SystemExit(f"scan_bench: chain {index} forks or ends after {length} flops at {net}: {names}")
            kind, name, pins, hops = stages[0]
            inversions += hops
            if kind == "port":
                if name != index:
                    raise SystemExit(f"scan_bench: chain {index} ends at scan_out[{name}]")
                break
            length += 1
            inversions += 1
            clocks.add(pins["CLK"])
            net = canonical(pins["QN"], aliases)
            if length > len(cells):
                raise SystemExit(f"scan_bench: chain {index} loops")
        results.append((length, inversions % 2))
        print(f"chain {index}: {length} flops, {'inverting' if inversions % 2 else 'not inverting'}")
    return results


def bench(ports, results, clocks, resets, pattern_cycles):
    chains = len(results)
    longest = max(length for length, _ in results)
    cycles = longest + pattern_cycles
    lengths = ", ".join(str(length) for length, _ in results)
    inverts = ", ".join(str(invert) for _, invert in results)
    lines = []
    for direction, name, width in ports:
        if direction != "input":
            continue
        if name in clocks:
            lines.append(f"    .{name}(clock),")
        elif name in resets:
            lines.append(f"    .{name}(1'b1),")
        elif name == "scan_en":
            lines.append(f"    .{name}(1'b1),")
        elif name == "scan_in":
            lines.append(f"    .{name}(scan_in),")
        else:
            lines.append(f"    .{name}('0),")
    lines.append("    .scan_out(scan_out)")
    connections = "\n".join(lines)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit applied [CHAINS][CYCLES];
  int errors = 0;
  int compared = 0;

  always #2.5 clock = ~clock;

  voq_scheduler dut (
{connections}
  );

  // Inputs change on the falling edge and the outputs are read one step after the rising edge.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        applied[chain][cycle] = $urandom_range(0, 1);
        scan_in[chain] = applied[chain][cycle];
      end
      @(posedge clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          logic expected;
          expected = applied[chain][cycle - LENGTH[chain] + 1] ^ INVERT[chain];
          compared++;
          if (scan_out[chain] !== expected) begin
            if (errors < 20) $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            errors++;
          end
        end
      end
    end
    if (errors != 0) $error("scan shift: %0d of %0d bits wrong", errors, compared);
    else $display("scan shift: %0d chains, %0d bits flushed, all correct", CHAINS, compared);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "fabric_clk"])
    parser.add_argument("--resets", nargs="+", default=["core_rst_n", "fabric_rst_n"])
    parser.add_argument("--pattern-cycles", type=int, default=64)
    arguments = parser.parse_args()

    ports, aliases, cells = parse(arguments.netlist)
    if not any(SCAN_FLOP.match(cell) for cell, _, _ in cells):
        sys.exit("scan_bench: the netlist has no scan flops")
    results = trace(ports, aliases, cells, arguments.chains)
    Path(arguments.output).write_text(bench(ports, results, arguments.clocks, arguments.resets, arguments.pattern_cycles))


if __name__ == "__main__":
    main()
