#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

PORT = re.compile(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*;", re.M)


def ports_of(path):
    text = Path(path).read_text()
    return [(direction, name) for direction, _, _, _, name in PORT.findall(text)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--core-outputs", nargs="+", default=["cmd_valid", "qm_notify_ready", "qm_head_ready"])
    parser.add_argument("--fabric-outputs", nargs="+", default=["fab_credit_ready"])
    parser.add_argument("--reset-cycles", type=int, default=16)
    parser.add_argument("--run-cycles", type=int, default=200)
    arguments = parser.parse_args()

    ports = ports_of(arguments.netlist)
    names = {name for _, name in ports}
    watched = arguments.core_outputs + arguments.fabric_outputs
    missing = [name for name in watched if name not in names]
    if missing:
        raise SystemExit("xprop_bench: the netlist has no port " + ", ".join(missing))

    connections = []
    for direction, name in ports:
        if name == "core_clk":
            connections.append(f"    .{name}(core_clock)")
        elif name == "fabric_clk":
            connections.append(f"    .{name}(fabric_clock)")
        elif name == "core_rst_n":
            connections.append(f"    .{name}(core_reset_n)")
        elif name == "fabric_rst_n":
            connections.append(f"    .{name}(fabric_reset_n)")
        elif direction == "input":
            connections.append(f"    .{name}('0)")
        elif name in watched:
            connections.append(f"    .{name}({name})")
    port_list = ",\n".join(connections)
    declarations = "\n".join(f"  wire {name};" for name in watched)
    core_checks = "\n".join(
        f"      if ($isunknown({name})) begin unknown++; if (unknown <= 20) $display(\"%t {name} is %b\", $time, {name}); end"
        for name in arguments.core_outputs)
    fabric_checks = "\n".join(
        f"      if ($isunknown({name})) begin unknown++; if (unknown <= 20) $display(\"%t {name} is %b\", $time, {name}); end"
        for name in arguments.fabric_outputs)

    Path(arguments.output).write_text(f"""`timescale 1ps/1ps
module xprop_tb;
  localparam int RESET_CYCLES = {arguments.reset_cycles};
  localparam int RUN_CYCLES = {arguments.run_cycles};

  logic core_clock = 1'b0;
  logic fabric_clock = 1'b0;
  logic core_reset_n = 1'b0;
  logic fabric_reset_n = 1'b0;
  logic watching = 1'b0;
  int unknown = 0;
  int core_samples = 0;
  int fabric_samples = 0;
{declarations}

  always #588 core_clock = ~core_clock;
  always #800 fabric_clock = ~fabric_clock;

  voq_scheduler dut (
{port_list}
  );

  // Every control output is read just before each rising edge of its clock, from the release of both
  // resets on, with all inputs idle and scan_en low.
  always @(negedge core_clock) begin
    if (watching) begin
      core_samples++;
{core_checks}
    end
  end

  always @(negedge fabric_clock) begin
    if (watching) begin
      fabric_samples++;
{fabric_checks}
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clock);
    @(negedge fabric_clock);
    fabric_reset_n = 1'b1;
    @(negedge core_clock);
    core_reset_n = 1'b1;
    watching = 1'b1;
    repeat (RUN_CYCLES) @(posedge core_clock);
    if (unknown != 0) $error("xprop: %0d unknown control samples", unknown);
    else $display("xprop: %0d core and %0d fabric samples of the control outputs, none unknown", core_samples, fabric_samples);
    $finish;
  end
endmodule
""")
    print(f"xprop_bench: watching {', '.join(watched)}")


if __name__ == "__main__":
    main()
