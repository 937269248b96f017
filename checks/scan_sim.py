#!/usr/bin/env python3
"""Scan shift and capture through every chain of a netlist: the bench, and the verdict on its log."""

import argparse
import json
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

# ports that the bench drives itself, while every other input holds a random value
CONTROLS = {"core_clk", "core_rst_n", "scan_en", "scan_mode", "scan_in", "trst_n", "tck"}
REPORTED = 20


def read_chains(path, scope, first_port):
    definition = json.load(open(path))
    chains = []
    for chain in definition["chains"]:
        index = int(re.search(r"\[(\d+)\]", chain["scan_in"]).group(1))
        flops = [cell["instance"] for cell in chain["cells"] if cell["kind"] == "flop"]
        if not flops:
            raise ValueError(f"{path}: chain {chain['index']} has no flop")
        chains.append({
            "port": first_port + index,
            "out_port": first_port + int(re.search(r"\[(\d+)\]", chain["scan_out"]).group(1)),
            "scope": scope,
            "flops": flops,
            "lockups": chain.get("lockups", 0),
            "inverting": bool(definition.get("inverting", True)),
        })
    return chains


def literal(bits):
    """A list of bits, first in bit 0, as a Verilog literal."""
    value = sum(bit << position for position, bit in enumerate(bits))
    return f"{len(bits)}'h{value:x}"


def pins(chain, width, pin):
    references = [f"{netlist.reference(chain['scope'], flop)}.{pin}" for flop in reversed(chain["flops"])]
    pad = width - len(chain["flops"])
    if pad:
        references.insert(0, f"{pad}'b0")
    return "{" + ",\n      ".join(references) + "}"


def bench(args):
    ports = netlist.module_ports(args.netlist, args.top)
    chains = read_chains(args.chains, "dut", 0)
    first = len(chains)
    for block in args.block:
        scope, path = block.split("=", 1)
        block_chains = read_chains(path, f"dut.{scope}", first)
        chains += block_chains
        first += len(block_chains)
    chain_count = len(chains)
    width = max(len(chain["flops"]) for chain in chains)
    shifts = width
    scan_width = ports.get("scan_in", ("input", 0))[1]
    if max(chain["port"] for chain in chains) >= scan_width:
        raise ValueError(f"{args.top} has {scan_width} scan inputs for {chain_count} chains")

    generator = random.Random(args.seed)
    loads = [[[generator.getrandbits(1) for _ in range(shifts)] for _ in chains] for _ in range(2)]

    def loaded(pattern, chain):
        invert = 1 if chain["inverting"] else 0
        return [pattern[shifts - 1 - position] ^ (invert & position & 1) ^ invert
                for position in range(len(chain["flops"]))] + [0] * (width - len(chain["flops"]))

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "chains.tsv", "w") as handle:
        for number, chain in enumerate(chains):
            for position, flop in enumerate(chain["flops"]):
                handle.write(f"{number}\t{position}\t{chain['scope']}.{netlist.plain(flop)}\n")

    lines = ["`timescale 1ps/1ps", "", "module tb_scan;", ""]
    lines += [
        f"  localparam int PERIOD = {args.period};",
        f"  localparam int CHAINS = {chain_count};",
        f"  localparam int WIDTH = {width};",
        f"  localparam int SHIFTS = {shifts};",
        f"  localparam int REPORTED = {REPORTED};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(c["flops"])) for c in chains) + "};",
        "  localparam int IN_PORT [CHAINS] = '{" + ", ".join(str(c["port"]) for c in chains) + "};",
        "  localparam int OUT_PORT [CHAINS] = '{" + ", ".join(str(c["out_port"]) for c in chains) + "};",
        "  localparam bit INVERTING [CHAINS] = '{" + ", ".join("1" if c["inverting"] else "0" for c in chains) + "};",
        "",
    ]
    for name, value in (("LOAD_A", loads[0]), ("LOAD_B", loads[1])):
        lines.append(f"  localparam logic [SHIFTS-1:0] {name} [CHAINS] = '{{")
        lines.append(",\n".join(f"    {literal(bits)}" for bits in value))
        lines.append("  };")
    for name, value in (("LOADED_A", loads[0]), ("LOADED_B", loads[1])):
        lines.append(f"  localparam logic [WIDTH-1:0] {name} [CHAINS] = '{{")
        lines.append(",\n".join(f"    {literal(loaded(pattern, chain))}" for pattern, chain in zip(value, chains)))
        lines.append("  };")
    lines.append("")

    # ports
    lines.append("  logic core_clk = 1'b0;")
    connections = []
    for name, (direction, bits) in ports.items():
        if name == "core_clk":
            connections.append(name)
            continue
        vector = f"[{bits - 1}:0] " if bits > 1 else ""
        if direction == "input" and name not in CONTROLS:
            value = generator.getrandbits(bits)
            lines.append(f"  logic {vector}{name} = {bits}'h{value:x};")
        elif direction == "input":
            lines.append(f"  logic {vector}{name} = '0;")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(name)
    lines.append("")
    lines.append(f"  {args.top} dut (")
    lines.append(",\n".join(f"    .{name}({name})" for name in connections))
    lines.append("  );")
    lines.append("")

    # flop pins in chain order, the first flop of each chain in bit 0
    lines.append("  wire [WIDTH-1:0] qn [CHAINS];")
    lines.append("  wire [WIDTH-1:0] data [CHAINS];")
    lines.append("  wire [WIDTH-1:0] clock [CHAINS];")
    for number, chain in enumerate(chains):
        lines.append(f"  assign qn[{number}] = {pins(chain, width, 'QN')};")
        lines.append(f"  assign data[{number}] = {pins(chain, width, 'D')};")
        lines.append(f"  assign clock[{number}] = {pins(chain, width, 'CLK')};")
    lines.append("")
    start = ["scan_mode = 1'b1;", "scan_en = 1'b1;"]
    if "trst_n" in ports:
        start.append("trst_n = 1'b0;")
    start += ["core_rst_n = 1'b0;", "repeat (2)", "  @(negedge core_clk);", "core_rst_n = 1'b1;"]
    lines.append(BODY.replace("__START__", "".join(f"    {line}\n" for line in start)))
    lines.append("endmodule")
    (out / "tb_scan.sv").write_text("\n".join(lines) + "\n")

    files = [str(pathlib.Path(path).resolve()) for path in args.files]
    files += [str(pathlib.Path(args.netlist).resolve())] + [str(pathlib.Path(p).resolve()) for p in args.extra_netlist]
    files.append(str((out / "tb_scan.sv").resolve()))
    (out / "files.f").write_text("\n".join(files) + "\n")
    flops = sum(len(chain["flops"]) for chain in chains)
    lockups = sum(chain["lockups"] for chain in chains)
    print(f"bench {out / 'tb_scan.sv'}: {chain_count} chains, {flops} flops, {lockups} lockup latches, {shifts} shifts")


BODY = r"""
  int errors = 0;
  int load_errors = 0;
  int capture_errors = 0;
  int unload_errors = 0;
  int unknown = 0;
  int held = 0;
  int flops = 0;

  logic [WIDTH-1:0] data_before [CHAINS];
  logic [WIDTH-1:0] qn_before [CHAINS];
  logic [WIDTH-1:0] clock_before [CHAINS];
  logic [WIDTH-1:0] clock_after [CHAINS];
  logic [WIDTH-1:0] captured [CHAINS];

  always #(PERIOD / 2) core_clk = ~core_clk;

  task automatic mismatch(input string what, input int chain, input int position, input logic seen, input logic expected);
    if (errors < REPORTED)
      $display("mismatch %s chain %0d position %0d seen %b expected %b", what, chain, position, seen, expected);
    errors++;
  endtask

  // each step starts at a falling edge, where the inputs move and scan_out is read
  task automatic shift(input logic [SHIFTS-1:0] pattern [CHAINS], input bit unload);
    logic expected;
    for (int t = 0; t < SHIFTS; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (unload) begin
          if (t < LENGTH[c])
            expected = captured[c][LENGTH[c] - 1 - t] ^ (INVERTING[c] & t[0]);
          else
            expected = LOAD_B[c][t - LENGTH[c]] ^ (INVERTING[c] & LENGTH[c][0]);
          if (expected !== 1'bx && scan_out[OUT_PORT[c]] !== expected) begin
            mismatch("unload", c, t, scan_out[OUT_PORT[c]], expected);
            unload_errors++;
          end
        end
        scan_in[IN_PORT[c]] = pattern[c][t];
      end
      @(negedge core_clk);
    end
  endtask

  task automatic check_load(input logic [WIDTH-1:0] expected [CHAINS]);
    for (int c = 0; c < CHAINS; c++)
      for (int p = 0; p < LENGTH[c]; p++)
        if (qn[c][p] !== expected[c][p]) begin
          mismatch("load", c, p, qn[c][p], expected[c][p]);
          load_errors++;
        end
  endtask

  // a flop whose clock pin rose takes its D, one whose clock stayed still keeps its value
  task automatic capture();
    logic expected;
    scan_en = 1'b0;
    #(PERIOD / 4);
    data_before = data;
    qn_before = qn;
    clock_before = clock;
    @(posedge core_clk);
    #(PERIOD / 4);
    clock_after = clock;
    captured = qn;
    for (int c = 0; c < CHAINS; c++)
      for (int p = 0; p < LENGTH[c]; p++) begin
        if (clock_before[c][p] === 1'b0 && clock_after[c][p] === 1'b1)
          expected = data_before[c][p] ^ INVERTING[c];
        else if (clock_before[c][p] === clock_after[c][p] && clock_before[c][p] !== 1'bx) begin
          expected = qn_before[c][p];
          held++;
        end else
          expected = 1'bx;
        if (expected === 1'bx)
          unknown++;
        else if (captured[c][p] !== expected) begin
          mismatch("capture", c, p, captured[c][p], expected);
          capture_errors++;
        end
      end
    @(negedge core_clk);
    scan_en = 1'b1;
  endtask

  initial begin
    for (int c = 0; c < CHAINS; c++)
      flops += LENGTH[c];

    // test mode, the core reset pulsed from its pin and the TAP held in reset
__START__
    shift(LOAD_A, 1'b0);
    check_load(LOADED_A);
    capture();
    shift(LOAD_B, 1'b1);
    check_load(LOADED_B);

    $display("SCAN %s %0d chains, %0d flops, %0d shifts, load %0d, capture %0d (%0d unknown, %0d held), unload %0d mismatches",
             errors == 0 ? "PASS" : "FAIL", CHAINS, flops, SHIFTS, load_errors, capture_errors, unknown, held, unload_errors);
    if (errors != 0)
      $error("scan test failed");
    $finish;
  end
"""


def verdict(args):
    name = f"scan-sim {args.level}"
    log = pathlib.Path(args.log)
    if not log.exists():
        print(f"FAIL  {name}: no log {log}")
        return 1
    text = log.read_text(errors="replace")
    places = {}
    if pathlib.Path(args.map).exists():
        for row in open(args.map):
            chain, position, instance = row.rstrip("\n").split("\t")
            places[(chain, position)] = instance
    for match in re.finditer(r"^mismatch (\w+) chain (\d+) position (\d+) (.*)$", text, re.M):
        what, chain, position, rest = match.groups()
        where = places.get((chain, position), "") if what != "unload" else f"scan_out, shift {position}"
        print(f"  {what} chain {chain} {where}: {rest}")
    summary = re.findall(r"^SCAN (PASS|FAIL) (.*)$", text, re.M)
    if not summary:
        tail = "\n".join(text.strip().splitlines()[-10:])
        print(tail)
        print(f"FAIL  {name}: the simulation ended without a result (exit {args.status})")
        return 1
    result, figures = summary[-1]
    if result != "PASS" or args.status != 0:
        print(f"FAIL  {name}: {figures} (exit {args.status})")
        return 1
    print(f"PASS  {name}: {figures}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    writer = commands.add_parser("bench", help="write the bench and its file list")
    writer.add_argument("--netlist", required=True, help="netlist of the level under test")
    writer.add_argument("--top", required=True, help="its module")
    writer.add_argument("--chains", required=True, help="its chain definition")
    writer.add_argument("--block", action="append", default=[],
                      help="INSTANCE=CHAINS of a block simulated as its netlist, in scan port order")
    writer.add_argument("--extra-netlist", action="append", default=[], help="netlists of those blocks")
    writer.add_argument("--files", nargs="*", default=[], help="cell and macro models")
    writer.add_argument("--out", required=True)
    writer.add_argument("--seed", type=int, default=1)
    writer.add_argument("--period", type=int, default=10000, help="test clock period in ps")

    reader = commands.add_parser("verdict", help="read the simulation's log")
    reader.add_argument("--level", required=True)
    reader.add_argument("--log", required=True)
    reader.add_argument("--map", required=True)
    reader.add_argument("--status", type=int, required=True)

    args = parser.parse_args()
    if args.command == "verdict":
        return verdict(args)
    try:
        bench(args)
    except (OSError, KeyError, ValueError, AttributeError) as error:
        print(f"FAIL  scan-sim {args.top}: no bench, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
