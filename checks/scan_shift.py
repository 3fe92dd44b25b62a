#!/usr/bin/env python3
"""Scan test through every chain of one level, on its netlist with scan."""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
RULE_CHECKER = Path(__file__).with_name("scan_enable_rule.sv")
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog"
STDCELL_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
                 "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v"]
SEQUENTIAL_FILE = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
WINDOW = 128
SIGNATURE = 48

# Tester timing (ns): shift at 100 MHz, and a scan_en change two shift periods ahead of the
# next rising edge
HALF_PERIOD = 5.0
RESTART = 20.0
EARLY_RESTART = 5.0
RESET_PORTS = {"rst_n", "cfg_rst_n"}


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


def module_ports(text, module, direction):
    body = text[text.index(f"module {module} "):]
    body = body[:body.index("endmodule")]
    return {match.group(3): int(match.group(2)) + 1 if match.group(2) else 1
            for match in re.finditer(rf"(?m)^\s*{direction}\s+(\[(\d+):0\]\s+)?(\S+);", body)}


def port_width(text, module, port):
    widths = {**module_ports(text, module, "input"), **module_ports(text, module, "output")}
    if port not in widths:
        fail(f"no port {port} on {module}")
    return widths[port]


# Hierarchical name of a pin; an escaped identifier ends at white space.
def reference(*parts):
    return ".".join(part + " " if part.startswith("\\") else part for part in parts)


# The rule follows the level's flow constraints: after scan_en changes, no rising clock edge
# for as many core periods as its setup multicycle.
def settle_time(level):
    constraints = REPOSITORY / "constraints" / level / "flow.sdc"
    if not constraints.exists():
        fail(f"missing {constraints}")
    text = constraints.read_text()
    multiplier = re.search(r"(?m)^set_multicycle_path -setup (\d+) -from \[get_ports scan_en\]", text)
    period = re.search(r"(?m)^set (?:clock|core)_period (\d+)", text)
    if not multiplier or not period:
        fail(f"no scan_en multicycle or core period in {constraints}")
    return int(multiplier.group(1)), int(period.group(1))


def invert(bit):
    return {"0": "1", "1": "0"}.get(bit, "x")


def flip(bits, parity):
    return bits.translate(str.maketrans("01", "10")) if parity else bits


def chunks(items, size):
    return [items[start:start + size] for start in range(0, len(items), size)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["gtr_tile", "gtr_top"])
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--plant", choices=["cut", "early"], default=os.environ.get("PLANT") or None,
                        help="cut one chain inside the level, or restart the clock too early "
                             "after scan_en falls for the capture, to see the check fail")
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
    if not RULE_CHECKER.exists():
        fail(f"missing {RULE_CHECKER}")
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
    # read data stands in for the kit's model (whose specify block Icarus does not read). The
    # flops that capture its data are masked at unload.
    if level == "gtr_top":
        (out / "fakeram_256x64.v").write_text(
            "module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in,\n"
            "  input [63:0] wd_in, input clk, input ce_in);\n  assign rd_out = 64'bx;\nendmodule\n")
        models.append(out / "fakeram_256x64.v")

    # Scan flops, the level's own first and then those of every tile below it
    own_flops = scan_flops(texts[level])
    tile_flops = scan_flops(texts["gtr_tile"])
    flops = [("dut", name) for name in own_flops]
    if level == "gtr_top":
        tiles = re.findall(r"(?m)^\s*gtr_tile\s+(\S+)\s*\(", texts["gtr_top"])
        flops += [("dut", tile, name) for tile in tiles for name in tile_flops]
    total_flops = len(flops)

    # Chain count and an upper bound on any chain: the level's own flops and one tile's
    chains = port_width(texts[level], level, "scan_in")
    if port_width(texts[level], level, "scan_out") != chains:
        fail("scan_in and scan_out differ in width")
    # Chains are balanced, so twice the mean share of the level's own flops, plus the tile that a
    # top chain passes through, bounds every chain. A longer chain fails.
    bound = 2 * -(-len(own_flops) // chains) + (len(tile_flops) if level == "gtr_top" else 0)
    cycles = bound + WINDOW
    multiplier, period = settle_time(level)
    settle = multiplier * period / 1000.0
    print(f"{level}: {chains} chains, {total_flops} scan flops, {cycles} shift cycles each way")
    print(f"tester rule: no rising clock edge within {settle:.3f} ns ({multiplier} periods of "
          f"{period} ps) of a scan_en change, asserted in the simulation")

    # Load and unload patterns, random bits on every chain, and random levels on the functional
    # inputs with both resets released. The second capture edge sees the other level on every
    # input but the resets, so that clock gates open at one edge close at the other.
    generator = random.Random(7)
    load = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    unload = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    with open(out / "pattern.mem", "w") as handle:
        for stream in (load, unload):
            for cycle in range(cycles):
                bits = "".join(str(stream[chain][cycle]) for chain in reversed(range(chains)))
                handle.write(bits + "\n")
    clock_ports = ["clk", "cfg_clk"] if level == "gtr_top" else ["clk"]
    connections = []
    first_levels = 0
    second_levels = 0
    level_width = 0
    for port, width in sorted(module_ports(texts[level], level, "input").items()):
        if port in clock_ports + ["scan_en", "scan_in"]:
            continue
        ones = (1 << width) - 1
        value = ones if port in RESET_PORTS else generator.getrandbits(width)
        first_levels |= value << level_width
        second_levels |= (value if port in RESET_PORTS else value ^ ones) << level_width
        connections.append(f".{port}(levels[{level_width + width - 1}:{level_width}])")
        level_width += width

    # Plants
    cut = ""
    if arguments.plant == "cut":
        victim = own_flops[len(own_flops) // 2]
        cut = f"    force {reference('dut', victim, 'SI')} = 1'b0;\n"
        print(f"planted: SI of {victim} held at 0")
    capture_restart = RESTART
    if arguments.plant == "early":
        capture_restart = EARLY_RESTART
        print(f"planted: the capture edge comes {EARLY_RESTART} ns after scan_en falls")

    # Pin probes, one line per sample in flop order
    def probe_task(name, pin):
        lines = [f"  task {name}(input [8*16:1] label);", "    begin",
                 '      $fwrite(state, "%0s ", label);']
        for group in chunks(flops, 16):
            arguments_list = ", ".join(reference(*flop, pin) for flop in group)
            lines.append(f'      $fwrite(state, "{"%b" * len(group)}", {arguments_list});')
        lines += ['      $fwrite(state, "\\n");', "    end", "  endtask"]
        return "\n".join(lines)

    # Testbench: both clocks from one generator at 100 MHz, and one rule checker on each clock
    # port. The clock stops low around every scan_en change.
    ports = ", ".join([f".{port}(clock)" for port in clock_ports] +
                      [".scan_en(scan_en)", ".scan_in(scan_in)", ".scan_out(scan_out)"] + connections)
    checkers = "\n".join(
        f"  scan_enable_rule #(.SETTLE({settle})) {port}_rule (.clock(dut.{port}), "
        f".scan_en(dut.scan_en));"
        for port in clock_ports)
    bench = f"""`timescale 1ns/10ps
module scan_shift_tb;
  localparam real HALF = {HALF_PERIOD};
  localparam real RESTART = {RESTART};
  reg clock = 1'b0;
  reg scan_en = 1'b1;
  reg [{chains - 1}:0] scan_in = 0;
  wire [{chains - 1}:0] scan_out;
  reg [{chains - 1}:0] pattern [0:{2 * cycles - 1}];
  reg [{max(level_width, 1) - 1}:0] levels = {max(level_width, 1)}'h{first_levels:x};
  integer cycle;
  integer state;

  {level} dut ({ports});

{checkers}

{probe_task("write_state", "QN")}

{probe_task("write_data", "D")}

{probe_task("write_clock", "CLK")}

  task shift(input [{chains - 1}:0] bits);
    begin
      scan_in = bits;
      #(HALF) clock = 1'b1;
      #(HALF) clock = 1'b0;
    end
  endtask

  // Called with the clock stopped low; the next rising edge comes restart ns after the change.
  task set_scan_enable(input value, input real restart);
    begin
      #(HALF) scan_en = value;
      #(restart - HALF);
    end
  endtask

  task capture;
    begin
      #(HALF);
      write_data("DATA");
      write_clock("CLOCK_LOW");
      clock = 1'b1;
      #(HALF / 2) write_clock("CLOCK_HIGH");
      #(HALF / 2) clock = 1'b0;
      #(HALF / 2) write_state("CAPTURED");
    end
  endtask

  initial begin
    $readmemb("{out / 'pattern.mem'}", pattern);
    state = $fopen("{out / 'state.txt'}", "w");
{cut}    #(RESTART - HALF);

    // Load
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      shift(pattern[cycle]);
      $display("LOAD %b", scan_out);
      if (cycle >= {cycles - SIGNATURE})
        write_state("SIGNATURE");
    end

    // Capture
    set_scan_enable(1'b0, {capture_restart});
    capture;
    #(HALF / 2) levels = {max(level_width, 1)}'h{second_levels:x};
    capture;
    set_scan_enable(1'b1, RESTART);

    // Unload
    $display("UNLOAD %b", scan_out);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      shift(pattern[{cycles} + cycle]);
      $display("UNLOAD %b", scan_out);
    end
    $fclose(state);
    $finish;
  end
endmodule
"""
    (out / "scan_shift_tb.v").write_text(bench)

    # Compile and run
    compiled = out / "scan_shift.vvp"
    files = [out / "scan_shift_tb.v", RULE_CHECKER] + netlists + models
    command = ["iverilog", "-g2012", "-o", str(compiled)] + [str(path) for path in files]
    build = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        fail(f"iverilog stopped, see {out / 'compile.log'}")
    (out / "state.txt").unlink(missing_ok=True)
    run = subprocess.run(["vvp", "-n", str(compiled)], capture_output=True, text=True)
    (out / "run.log").write_text(run.stdout + run.stderr)
    broken_rule = [line for line in run.stdout.splitlines() if "scan_en rule:" in line]
    if broken_rule:
        fail(broken_rule[0][broken_rule[0].index("scan_en rule:"):])
    samples = {"LOAD": [], "UNLOAD": []}
    for line in run.stdout.splitlines():
        if line.split(" ", 1)[0] in samples:
            samples[line.split()[0]].append(line.split()[1])
    if run.returncode != 0 or len(samples["LOAD"]) != cycles or len(samples["UNLOAD"]) != cycles + 1:
        fail(f"simulation gave {len(samples['LOAD'])} and {len(samples['UNLOAD'])} of {cycles} and "
             f"{cycles + 1} load and unload cycles, see {out / 'run.log'}")

    # Each chain's length is the delay at which scan_out follows scan_in during the load. Every
    # SDFH stage inverts through QN, so the output is inverted when the length is odd.
    lengths = []
    for chain in range(chains):
        seen = [sample[chains - 1 - chain] for sample in samples["LOAD"]]
        found = None
        for length in range(1, cycles - WINDOW + 2):
            parity = length % 2
            if all(seen[cycle] == str(load[chain][cycle - length + 1] ^ parity)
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

    # Samples of every flop's pins
    if not (out / "state.txt").exists():
        fail(f"no pin samples in {out / 'state.txt'}")
    snapshots = {}
    for line in (out / "state.txt").read_text().splitlines():
        label, bits = line.split()
        if len(bits) != total_flops:
            fail(f"a {label} sample holds {len(bits)} of {total_flops} flops")
        snapshots.setdefault(label, []).append(bits)
    labels = ("DATA", "CLOCK_LOW", "CLOCK_HIGH", "CAPTURED")
    if len(snapshots.get("SIGNATURE", [])) != SIGNATURE or \
            any(len(snapshots.get(label, [])) != 2 for label in labels):
        fail(f"incomplete pin samples in {out / 'state.txt'}")

    # Place of every flop in its chain, from its state over the last load cycles. Position p
    # (from 1 at scan_in) holds load bit t - p + 1 after shift edge t, inverted when p is odd.
    places = {}
    first = cycles - SIGNATURE
    for chain in range(chains):
        bits = "".join(str(bit) for bit in load[chain])
        for position in range(1, lengths[chain] + 1):
            key = flip(bits[first - position + 1:cycles - position + 1], position % 2)
            if key in places:
                fail(f"the load pattern does not tell chain positions apart ({SIGNATURE} samples)")
            places[key] = (chain, position)
    members = [[None] * (length + 1) for length in lengths]
    unplaced = []
    for index, key in enumerate(zip(*snapshots["SIGNATURE"])):
        place = places.get("".join(key))
        if place is None or members[place[0]][place[1]] is not None:
            unplaced.append(index)
        else:
            members[place[0]][place[1]] = index
    if unplaced:
        names = ", ".join(reference(*flops[index]) for index in unplaced[:4])
        fail(f"{len(unplaced)} flops do not hold the loaded pattern at any chain position ({names})")

    # Expected state after each capture edge: D where the flop's clock pin rose, the state before
    # the edge where it stayed, and unknown otherwise. The second edge starts from the state that
    # the pins show after the first.
    state = snapshots["SIGNATURE"][-1]
    clocked = []
    held = []
    changed = 0
    for edge in range(2):
        data = snapshots["DATA"][edge]
        low = snapshots["CLOCK_LOW"][edge]
        high = snapshots["CLOCK_HIGH"][edge]
        rose = [low[index] == "0" and high[index] == "1" for index in range(total_flops)]
        steady = [low[index] == high[index] and low[index] in "01" for index in range(total_flops)]
        expected = []
        for index in range(total_flops):
            if rose[index]:
                expected.append(invert(data[index]))
            elif steady[index] or invert(data[index]) == state[index]:
                expected.append(state[index])
            else:
                expected.append("x")
        clocked.append(sum(rose))
        held.append(sum(steady))
        changed += sum(1 for index in range(total_flops)
                       if expected[index] in "01" and expected[index] != state[index])

        captured = snapshots["CAPTURED"][edge]
        wrong = [index for index in range(total_flops)
                 if expected[index] in "01" and captured[index] != expected[index]]
        if wrong:
            names = ", ".join(reference(*flops[index]) for index in wrong[:4])
            problems.append(f"{len(wrong)} flops hold other than they captured at edge {edge + 1} "
                            f"({names})")
        state = captured
    unknown = expected.count("x")
    if changed == 0:
        problems.append("the capture edges changed no flop")

    # Unload at every scan_out: the captured state for the first length cycles, then the unload
    # pattern
    compared = 0
    for chain in range(chains):
        length = lengths[chain]
        seen = [sample[chains - 1 - chain] for sample in samples["UNLOAD"]]
        misses = []
        for step in range(cycles + 1):
            if step < length:
                bit = expected[members[chain][length - step]]
                want = invert(bit) if step % 2 and bit in "01" else bit
            else:
                want = str(unload[chain][step - length] ^ (length % 2))
            if want in "01":
                compared += 1
                if seen[step] != want:
                    misses.append(step)
        if misses:
            problems.append(f"chain {chain} unloads {len(misses)} wrong bits, "
                            f"first after {misses[0]} shifts")
    print(f"capture: {clocked[0]} and {clocked[1]} flops clocked, {held[0]} and {held[1]} held by "
          f"their clock gate, {changed} changes of state, {unknown} unknown and masked at unload; "
          f"unload: {compared} bits compared at scan_out")

    if problems:
        fail("; ".join(problems))
    print(f"PASS scan_shift: {level}, {chains} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{total_flops} scan flops in all, loaded, captured and unloaded at scan_out")


if __name__ == "__main__":
    main()
