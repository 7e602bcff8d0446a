#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys

CELL_SUFFIX = "_ASAP7_75t_R"
VT_SUFFIXES = ["_ASAP7_75t_L", "_ASAP7_75t_SL"]
SHIFT_PERIOD_NS = 10.0
EXTRA_CYCLES = 64
SNAPSHOTS = 32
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


# CHAIN FILE
# The chains as scripts/scan_chains.py writes them, read strictly: every line
# must parse, the netlists must be the ones that the file was written from,
# and each flop's state mark must follow from the link marks before it.
def digest(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


def file_chains(path, top, netlists):
    lines = read_text(path).splitlines()
    if not lines or lines[0] != f"design {top}":
        fail(f"{path} does not begin with 'design {top}'")
    written = {}
    chains = []
    chain = None
    names = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        where = f"{path}:{number}"
        if chain is None and len(fields) == 3 and fields[0] == "netlist":
            written[fields[1]] = fields[2]
        elif chain is None and len(fields) == 6 and fields[0] == "chain" and fields[5].isdigit():
            if fields[1:4] != [str(len(chains)), f"scan_in[{len(chains)}]", f"scan_out[{len(chains)}]"]:
                fail(f"{where}: chain {fields[1]} out of order or on other pins")
            chain = {"length": int(fields[5]), "clock": fields[4], "flops": [], "state": 0}
        elif chain is None and len(fields) == 3 and fields[0] == "unchained":
            pass
        elif chain is not None and len(fields) == 7 and fields[0] == "segment":
            pass
        elif chain is not None and len(fields) >= 5 and fields[0].isdigit():
            position, name, cell, link, state = fields[:5]
            if int(position) != len(chain["flops"]) + 1 or link not in ("+", "-") or state not in ("+", "-"):
                fail(f"{where}: cannot read {line!r}")
            chain["state"] ^= link == "-"
            if chain["state"] != (state == "-"):
                fail(f"{where}: state {state} does not follow from the links")
            if name in names:
                fail(f"{where}: {name} is listed twice")
            names.add(name)
            chain["flops"].append((name, cell, chain["state"]))
        elif chain is not None and len(fields) >= 2 and fields[0] == "out" and fields[1] in ("+", "-"):
            chain["out"] = chain["state"] ^ (fields[1] == "-")
        elif chain is not None and line == "end":
            if "out" not in chain or len(chain["flops"]) != chain["length"]:
                fail(f"{where}: chain {len(chains)} lists {len(chain['flops'])} of {chain['length']} flops "
                     f"or has no out line")
            chains.append(chain)
            chain = None
        else:
            fail(f"{where}: cannot read {line!r}")
    if chain is not None:
        fail(f"{path} ends inside chain {len(chains)}")
    if not chains:
        fail(f"{path} lists no chain")

    given = {os.path.basename(netlist): netlist for netlist in netlists}
    if sorted(written) != sorted(given):
        fail(f"{path} was written from {sorted(written)}, the check reads {sorted(given)}")
    for name, netlist in given.items():
        if digest(netlist) != written[name]:
            fail(f"{path} was written from another {name} than {netlist}")
    for chain in chains:
        if chain["clock"] not in ("clk", "pclk"):
            fail(f"{path}: a chain shifts on {chain['clock']}")
    return chains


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


# The state of a flop is read at the output that its model has.
def flop_outputs(files, cells):
    text = "".join(read_text(path) for path in files)
    outputs = {}
    for cell in cells:
        match = re.search(rf"^module {re.escape(cell)}\s*\(([^)]*)\)", text, re.M)
        if not match:
            fail(f"no model of {cell}")
        ports = [port.strip() for port in match.group(1).split(",")]
        if "QN" in ports:
            outputs[cell] = "QN"
        elif "Q" in ports:
            outputs[cell] = "Q"
        else:
            fail(f"{cell} has neither Q nor QN")
    return outputs


# TESTBENCH
def port_connections(top, ports, chains):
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
    return ",\n".join(connections)


def testbench(top, ports, chains):
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    on_pclk = ", ".join("1'b1" if chain["clock"] == "pclk" else "1'b0" for chain in chains)
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    port_list = port_connections(top, ports, chains)
    half = SHIFT_PERIOD_NS / 2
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


def hierarchical(name, output):
    path = "".join(f".\\{part} " for part in name.split("/"))
    return f"~dut{path}.QN" if output == "QN" else f"dut{path}.Q"


# Every chain is loaded with a pseudo-random stream. Once the first bit has
# reached the last flop, each flop is read by name on SNAPSHOTS successive
# cycles and must hold the bit that entered POSITION edges earlier, inverted
# where the file marks its state. The stream at scan_out is compared too.
def chain_file_testbench(top, ports, chains, outputs):
    count = len(chains)
    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    port_list = port_connections(top, ports, chains)
    half = SHIFT_PERIOD_NS / 2
    blocks = []
    for index, chain in enumerate(chains):
        length = chain["length"]
        clock = chain["clock"]
        flipped = "".join("1" if state else "0" for _, _, state in reversed(chain["flops"]))
        reads = "\n".join(f"  assign held_{index}[{position}] = {hierarchical(name, outputs[cell])};"
                           for position, (name, cell, _) in enumerate(chain["flops"], 1))
        names = "\n".join(f"    name_{index}[{position}] = \"{name}\";"
                           for position, (name, _, _) in enumerate(chain["flops"], 1))
        blocks.append(f"""
  // CHAIN {index}
  localparam int LENGTH_{index} = {length};
  localparam bit [{length}:1] FLIPPED_{index} = {length}'b{flipped};
  localparam bit OUT_FLIPPED_{index} = 1'b{int(chain["out"])};
  wire [{length}:1] held_{index};
  string name_{index} [1:{length}];
  logic [31:0] pattern_{index} = 32'h1ace_b00c ^ (32'h9e37_79b9 * {index + 1});
  logic data_{index} = 1'b0;
  logic sent_{index} [$];
  int edges_{index} = 0;
  int checked_{index} = 0;
  int errors_{index} = 0;
  int wrong_reads_{index} = 0;

  assign scan_in[{index}] = data_{index};
{reads}

  initial begin
{names}
  end

  always @(posedge {clock}) begin
    sent_{index}.push_back(data_{index});
    edges_{index}++;
  end

  always @(negedge {clock}) begin
    if (edges_{index} >= LENGTH_{index} && checked_{index} <= {EXTRA_CYCLES}) begin
      logic expected;
      if (checked_{index} < {SNAPSHOTS})
        for (int position = 1; position <= LENGTH_{index}; position++) begin
          expected = sent_{index}[edges_{index} - position] ^ FLIPPED_{index}[position];
          if (held_{index}[position] !== expected) begin
            if (errors_{index} < 5)
              $display("chain {index} edge %0d: position %0d (%s) holds %b, expected %b",
                       edges_{index}, position, name_{index}[position], held_{index}[position], expected);
            errors_{index}++;
            wrong_reads_{index}++;
          end
        end
      expected = sent_{index}[edges_{index} - LENGTH_{index}] ^ OUT_FLIPPED_{index};
      if (scan_out[{index}] !== expected) begin
        if (errors_{index} < 5)
          $display("chain {index} edge %0d: scan_out %b, expected %b", edges_{index}, scan_out[{index}], expected);
        errors_{index}++;
      end
      checked_{index}++;
      if (checked_{index} == {EXTRA_CYCLES} + 1) begin
        $display("chain {index}: %0d flops read on {SNAPSHOTS} cycles, %0d reads wrong; %0d bits at scan_out, %0d wrong",
                 LENGTH_{index}, wrong_reads_{index}, checked_{index}, errors_{index} - wrong_reads_{index});
        if (errors_{index} > 0)
          failures++;
        finished++;
      end
    end
    pattern_{index} = {{pattern_{index}[30:0], pattern_{index}[31] ^ pattern_{index}[21] ^ pattern_{index}[1] ^ pattern_{index}[0]}};
    data_{index} = pattern_{index}[0];
  end
""")
    flops = sum(chain["length"] for chain in chains)
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b1;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  int failures = 0;
  int finished = 0;

  always #{half} clk = ~clk;
  initial begin
    #3;
    forever #{half} pclk = ~pclk;
  end

  {top} dut (
{port_list}
  );
{"".join(blocks)}
  initial begin
    #(CYCLES * {SHIFT_PERIOD_NS} + 20);
    if (finished != CHAINS)
      $error("only %0d of %0d chains were checked", finished, CHAINS);
    else if (failures > 0)
      $error("%0d of %0d chains failed", failures, CHAINS);
    else
      $display("SCAN SHIFT PASS: %0d chains, {flops} flops read by name", CHAINS);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, action="append", help="top netlist first")
    parser.add_argument("--stitch-log", help="the top's stitch log")
    parser.add_argument("--shard-stitch-log", help="the shard's stitch log, for the top")
    parser.add_argument("--chain-file", help="chains listed by scripts/scan_chains.py, read flop by flop")
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if bool(args.chain_file) == bool(args.stitch_log):
        fail("give either --chain-file or --stitch-log")
    os.makedirs(args.out, exist_ok=True)
    ports = top_ports(args.netlist[0], args.top)
    files = write_cell_models(args.cell_models, args.out)
    if args.chain_file:
        chains = file_chains(args.chain_file, args.top, args.netlist)
        widths = {name: width for _, width, name in ports}
        if widths.get("scan_in") != f"[{len(chains) - 1}:0]":
            fail(f"{args.chain_file} lists {len(chains)} chains, {args.top} has scan_in{widths.get('scan_in')}")
        outputs = flop_outputs(files, {cell for chain in chains for _, cell, _ in chain["flops"]})
        bench = chain_file_testbench(args.top, ports, chains, outputs)
    elif args.shard_stitch_log:
        chains = top_chains(args.stitch_log, shard_chains(args.shard_stitch_log))
        bench = testbench(args.top, ports, chains)
    else:
        chains = shard_chains(args.stitch_log)
        bench = testbench(args.top, ports, chains)

    with open(os.path.join(args.out, "scan_shift_tb.sv"), "w") as file:
        file.write(bench)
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
