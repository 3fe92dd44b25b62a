#!/usr/bin/env python3
"""Scan shift simulation through every chain of one level, on its netlist with scan."""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"
STDCELL_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
                 "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v"]
SEQUENTIAL_FILE = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
WINDOW = 128


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


# The kit's models are RVT only, and the other flavours share their function, so the scratch
# netlist names every cell by its RVT twin. Physical cells without pins have no model.
def scratch_netlist(source, target):
    text = source.read_text()
    text = re.sub(r"_ASAP7_75t_S?L\b", "_ASAP7_75t_R", text)
    text = re.sub(r"(?m)^\s*\S+\s+\S+\s*\(\);\n", "", text)
    target.write_text(text)
    return text


# A scan output that the chain drives by an assign must have no cell output on it as well. One
# found there is a buffer left from the tied-low RTL output; the scratch copy renames its net so
# that the chains can still be measured, and the check fails on it.
def double_drivers(text, target):
    found = []
    for port in re.findall(r"(?m)^\s*assign (scan_out\[\d+\]) = ", text):
        pattern = re.compile(r"\((" + re.escape(port) + r")\)")
        if pattern.search(text):
            found.append(port)
            text = pattern.sub("(dangling_" + port.replace("[", "_").replace("]", "") + ")", text)
    target.write_text(text)
    return found, text


def scan_flops(text):
    return re.findall(r"(?m)^\s*SDFH\S*\s+(\S+)\s*\(", text)


def port_width(text, module, port):
    body = text[text.index(f"module {module} "):]
    match = re.search(rf"(?m)^\s*(input|output)\s+(\[(\d+):0\]\s+)?{re.escape(port)};", body)
    if not match:
        fail(f"no port {port} on {module}")
    return int(match.group(3)) + 1 if match.group(3) else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["gtr_tile", "gtr_top"])
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--plant", choices=["cut"], default=os.environ.get("PLANT") or None,
                        help="cut one chain inside the level, to see the check fail")
    arguments = parser.parse_args()
    level = arguments.level
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)

    # Scratch netlists and models
    sources = [arguments.views / "gtr_tile.v"]
    if level == "gtr_top":
        sources.append(arguments.views / "gtr_top.v")
    for source in sources:
        if not source.exists():
            fail(f"missing netlist {source}")
    texts = {source.stem: scratch_netlist(source, out / source.name) for source in sources}
    problems = []
    for name in list(texts):
        found, texts[name] = double_drivers(texts[name], out / f"{name}.v")
        if found:
            problems.append(f"{name} drives {', '.join(found)} from the chain and from another cell")
    netlists = [out / source.name for source in sources]

    # Flops get 100 ps from clock to output, so that a flop behind a clock gate or a tree buffer
    # does not see its neighbour's new value in the same time step.
    sequential = (KIT_MODELS / "stdcell" / SEQUENTIAL_FILE).read_text()
    sequential = re.sub(r"(?m)^(\s*buf) \((QN?), ", r"\1 #0.1 (\2, ", sequential)
    (out / SEQUENTIAL_FILE).write_text(sequential)
    models = [KIT_MODELS / "stdcell" / name for name in STDCELL_FILES] + [out / SEQUENTIAL_FILE]
    # The SRAM reaches only functional D pins, which shift mode ignores, so a stub with unknown
    # read data stands in for the kit's model (whose specify block Icarus does not read).
    if level == "gtr_top":
        (out / "fakeram_256x64.v").write_text(
            "module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in,\n"
            "  input [63:0] wd_in, input clk, input ce_in);\n  assign rd_out = 64'bx;\nendmodule\n")
        models.append(out / "fakeram_256x64.v")

    # Chain count and an upper bound on any chain: the level's own flops and one tile's
    own_flops = scan_flops(texts[level])
    tile_flops = len(scan_flops(texts["gtr_tile"]))
    total_flops = len(own_flops) + (8 * tile_flops if level == "gtr_top" else 0)
    chains = port_width(texts[level], level, "scan_in")
    if port_width(texts[level], level, "scan_out") != chains:
        fail("scan_in and scan_out differ in width")
    # Chains are balanced, so twice the mean share of the level's own flops, plus the tile that a
    # top chain passes through, bounds every chain. A longer chain fails.
    bound = 2 * -(-len(own_flops) // chains) + (tile_flops if level == "gtr_top" else 0)
    cycles = bound + WINDOW
    print(f"{level}: {chains} chains, {total_flops} scan flops, {cycles} shift cycles")

    # Pattern: random bits on every chain
    generator = random.Random(7)
    pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    with open(out / "pattern.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(chains))) + "\n")

    # Testbench: both clocks at 100 MHz in shift mode, every other input left open
    cut = ""
    if arguments.plant == "cut":
        victim = own_flops[len(own_flops) // 2]
        cut = f"    force dut.{victim} .SI = 1'b0;\n"
        print(f"planted: SI of {victim} held at 0")
    clocks = ".clk(clock), .cfg_clk(clock)," if level == "gtr_top" else ".clk(clock),"
    bench = f"""`timescale 1ns/10ps
module scan_shift_tb;
  reg clock = 1'b0;
  reg [{chains - 1}:0] scan_in = 0;
  wire [{chains - 1}:0] scan_out;
  reg [{chains - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;

  {level} dut ({clocks} .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  always #5 clock = ~clock;

  initial begin
    $readmemb("{out / 'pattern.mem'}", pattern);
{cut}    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      @(negedge clock);
      $display("OUT %b", scan_out);
    end
    $finish;
  end
endmodule
"""
    (out / "scan_shift_tb.v").write_text(bench)

    # Compile and run
    compiled = out / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(compiled), str(out / "scan_shift_tb.v")] + \
        [str(path) for path in netlists + models]
    build = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        fail(f"iverilog stopped, see {out / 'compile.log'}")
    run = subprocess.run(["vvp", "-n", str(compiled)], capture_output=True, text=True)
    (out / "run.log").write_text(run.stdout + run.stderr)
    samples = [line.split()[1] for line in run.stdout.splitlines() if line.startswith("OUT ")]
    if run.returncode != 0 or len(samples) != cycles:
        fail(f"simulation gave {len(samples)} of {cycles} cycles, see {out / 'run.log'}")

    # Each chain's length is the delay at which scan_out follows scan_in. Every SDFH stage
    # inverts through QN, so the output is inverted when the length is odd.
    lengths = []
    for chain in range(chains):
        seen = [sample[chains - 1 - chain] for sample in samples]
        found = None
        for length in range(1, cycles - WINDOW + 2):
            flip = length % 2
            if all(seen[cycle] == str(pattern[chain][cycle - length + 1] ^ flip)
                   for cycle in range(length - 1, cycles)):
                found = length
                break
        if found is None:
            tail = "".join(seen[-16:])
            problems.append(f"chain {chain} never follows its input (last bits {tail})")
            lengths.append(0)
        else:
            lengths.append(found)
        print(f"chain {chain}: {'broken' if found is None else f'{found} flops'}")

    if sum(lengths) != total_flops and not problems:
        problems.append(f"chains hold {sum(lengths)} flops, the netlist has {total_flops}")
    if problems:
        fail("; ".join(problems))
    print(f"PASS scan_shift: {level}, {chains} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{total_flops} scan flops in all, shifted and checked at scan_out")


if __name__ == "__main__":
    main()
