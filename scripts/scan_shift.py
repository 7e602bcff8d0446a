#!/usr/bin/env python3

import argparse
import os
import re
import sys

CELL_SUFFIX = "_ASAP7_75t_R"
VT_SUFFIXES = ["_ASAP7_75t_L", "_ASAP7_75t_SL"]
SHIFT_PERIOD_NS = 10.0
EXTRA_CYCLES = 64
CONNECTED = {"clk", "pclk", "scan_en", "scan_in", "scan_out"}


def fail(message):
    print(f"scan shift: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as file:
        return file.read()


# CHAIN RECORD
# The stitch stage prints one line a chain. A top chain runs through one chain
# of a shard and then through its own flops, so its length is the sum.
def shard_chains(log):
    lengths = {}
    for match in re.finditer(r"^scan: chain (\d+) has (\d+) flops$", read_text(log), re.M):
        lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        fail(f"no chain lengths in {log}")
    return [{"length": lengths[index], "clock": "clk"} for index in sorted(lengths)]


def top_chains(log, shard):
    chains = {}
    text = read_text(log)
    for match in re.finditer(r"^scan: chain (\d+) has (\d+) top flops after \S+$", text, re.M):
        index = int(match.group(1))
        length = int(match.group(2)) + shard[index % len(shard)]["length"]
        chains[index] = {"length": length, "clock": "clk"}
    for match in re.finditer(r"^scan: chain (\d+) has (\d+) pclk flops$", text, re.M):
        chains[int(match.group(1))] = {"length": int(match.group(2)), "clock": "pclk"}
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"chain lengths in {log} are missing or not numbered from 0")
    return [chains[index] for index in sorted(chains)]


# NETLIST PORTS
def top_ports(netlist, top):
    text = read_text(netlist)
    match = re.search(rf"^module {top}\b.*?;(.*?)^endmodule", text, re.M | re.S)
    if not match:
        fail(f"no module {top} in {netlist}")
    ports = []
    for kind, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:0\]\s+)?(\w+)\s*;", match.group(1), re.M):
        ports.append((kind, width.strip(), name))
    return ports


# CELL MODELS
# The kit models only the regular threshold voltage. The other flavors have
# the same function, so their models are copies under the other names.
def write_cell_models(model_dir, out_dir):
    if not os.path.isdir(model_dir):
        fail(f"missing cell models {model_dir}")
    names = sorted(name for name in os.listdir(model_dir)
                   if name.endswith(".v") and (name.startswith("asap7sc7p5t_") or name == "empty.v"))
    if len(names) < 6:
        fail(f"the cell models are missing in {model_dir}")
    files = [os.path.join(model_dir, name) for name in names]
    modules = ""
    for path in files:
        modules += re.sub(r"^primitive\b.*?^endprimitive\b", "", read_text(path), flags=re.M | re.S)
    modules = re.sub(r"^`timescale.*$", "", modules, flags=re.M)
    for suffix in VT_SUFFIXES:
        path = os.path.join(out_dir, f"cells{suffix}.v")
        with open(path, "w") as file:
            file.write("`timescale 1ns/10ps\n")
            file.write(modules.replace(CELL_SUFFIX, suffix))
        files.append(os.path.abspath(path))
    return files


# TESTBENCH
def testbench(top, ports, chains):
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    on_pclk = ", ".join("1'b1" if chain["clock"] == "pclk" else "1'b0" for chain in chains)
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    connections = []
    for kind, width, name in ports:
        if name in CONNECTED:
            connections.append(f"    .{name}({name})")
        elif kind == "input":
            connections.append(f"    .{name}('0)")
        else:
            connections.append(f"    .{name}()")
    names = {name for _, _, name in ports}
    if not {"clk", "scan_en", "scan_in", "scan_out"} <= names:
        fail(f"{top} lacks clk, scan_en, scan_in or scan_out")
    if any(chain["clock"] == "pclk" for chain in chains) and "pclk" not in names:
        fail(f"{top} has a pclk chain but no pclk port")
    half = SHIFT_PERIOD_NS / 2
    port_list = ",\n".join(connections)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit ON_PCLK [CHAINS] = '{{{on_pclk}}};
  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b1;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  int failures = 0;
  int finished = 0;

  // CLOCKS
  // Both clocks shift at 100 MHz, and pclk runs 3 ns behind clk because the
  // two are asynchronous.
  always #{half} clk = ~clk;
  initial begin
    #3;
    forever #{half} pclk = ~pclk;
  end

  {top} dut (
{port_list}
  );

  // CHAINS
  // A pseudo-random stream goes into each chain. After LENGTH edges every
  // output bit must equal the input bit LENGTH edges earlier, inverted when
  // LENGTH is odd, because each scan flop drives QN only.
  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    wire shift_clock = ON_PCLK[c] ? pclk : clk;
    logic [31:0] pattern = 32'h1ace_b00c ^ (32'h9e37_79b9 * (c + 1));
    logic data_in = 1'b0;
    logic sent [$];
    int edges = 0;
    int checked = 0;
    int errors = 0;

    assign scan_in[c] = data_in;

    always @(posedge shift_clock) begin
      sent.push_back(data_in);
      edges++;
    end

    always @(negedge shift_clock) begin
      if (edges >= LENGTH[c] && checked <= {EXTRA_CYCLES}) begin
        logic expected;
        expected = sent[edges - LENGTH[c]] ^ LENGTH[c][0];
        if (scan_out[c] !== expected) begin
          if (errors < 5)
            $display("chain %0d edge %0d: scan_out %b, expected %b", c, edges, scan_out[c], expected);
          errors++;
        end
        checked++;
        if (checked == {EXTRA_CYCLES} + 1) begin
          $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", c, LENGTH[c], checked, errors);
          if (errors > 0)
            failures++;
          finished++;
        end
      end
      pattern = {{pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]}};
      data_in = pattern[0];
    end
  end

  // VERDICT
  initial begin
    #(CYCLES * {SHIFT_PERIOD_NS} + 20);
    if (finished != CHAINS)
      $error("only %0d of %0d chains were checked", finished, CHAINS);
    else if (failures > 0)
      $error("%0d of %0d chains failed", failures, CHAINS);
    else
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, action="append", help="top netlist first")
    parser.add_argument("--stitch-log", required=True, help="the top's stitch log")
    parser.add_argument("--shard-stitch-log", help="the shard's stitch log, for the top")
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if args.shard_stitch_log:
        chains = top_chains(args.stitch_log, shard_chains(args.shard_stitch_log))
    else:
        chains = shard_chains(args.stitch_log)
    ports = top_ports(args.netlist[0], args.top)

    with open(os.path.join(args.out, "scan_shift_tb.sv"), "w") as file:
        file.write(testbench(args.top, ports, chains))
    files = write_cell_models(args.cell_models, args.out)
    for path in args.netlist + args.model:
        read_text(path)
        files.append(os.path.abspath(path))
    files.append(os.path.join(os.path.abspath(args.out), "scan_shift_tb.sv"))
    with open(os.path.join(args.out, "files.f"), "w") as file:
        file.write("\n".join(files) + "\n")

    for index, chain in enumerate(chains):
        print(f"chain {index}: {chain['length']} flops on {chain['clock']}")


if __name__ == "__main__":
    main()
