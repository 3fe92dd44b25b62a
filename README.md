# Halling-GTR

Halling-GTR is the global timing-recovery block of a 32-track tape read channel, built in ASAP7
for a 1.0625 GHz core clock. The phase errors of all 32 tracks, weighted by how reliable each track
is, are combined into one tape-velocity estimate that is broadcast back to every track as a 24-bit
frequency word; each track keeps only a small residual loop. The block is eight identical hardened
tiles (`gtr_tile`, four interleaved tracks each, with a 16-tap interpolating filter) under one top
level (`gtr_top`) that holds the sample feeders, the weighted reduction and normalization, the
global loop and eight 256x64 SRAM buffers for the detector streams.

![gtr_top of run signoff-run-1 after its two timing rounds: eight tiles in two columns, the SRAM stacks and the logic in the spine; M2 to M6 shown](runs/pictures/gtr_top.png)

The design is **not signed off**. One `make signoff` from a clean checkout (run signoff-run-1,
`runs/signoff-run-1.rst`) built both levels, the top's timing rounds, both Vt recoveries and the
hand-off views. The tile and its Vt recovery give SIGNOFF PASS. The top fails one item: one port
register of 1,173, the first flop of scan chain 2, is clocked 64.7 ps after the registers' mean
at SS where 47.05 ps is allowed (`signoff/pending`). Flat timing across both levels, clock
levels, the scan shift through every chain at both levels, the Vt mix, the IR sum, the four-state
run and the floorplan and scan targets pass, and the hand-off views are built.

## Targets and results

Figures are from run signoff-run-1 unless the row says otherwise. It started empty at commit
a98835f, and `make signoff` was called again at 6819876 and 9fa7184 after fixes to the top's
timing rounds; each call rebuilt only the stages whose inputs had changed.

| target | specification | measured | commit, run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks, recorded | a98835f, signoff-run-1 |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL, 28 checks passed, `clocks` failed (port skew, one register) | 9fa7184, signoff-run-1 |
| sign-off, tile Vt recovery | SIGNOFF PASS | SIGNOFF PASS, 28 checks (frozen among them), recorded | a98835f, signoff-run-1 |
| sign-off, top Vt recovery | SIGNOFF PASS | SIGNOFF FAIL, 28 checks passed, `clocks` (the same register) and `macros` failed; `macros` passes alone with the configuration of 3bbc9bf (run record) | 9fa7184, signoff-run-1 |
| core clock, setup at SS with 5% OCV | 941 ps, WNS >= 0 | tile +22.0 ps, top +15.7 ps (sign-off) | signoff-run-1 |
| hold at FF | >= 0 | tile +6.5 ps, top +5.2 ps (sign-off) | signoff-run-1 |
| port-register skew | within 47.05 ps of the mean | tile 10.8 ps; top 64.7 ps on one register, the other 1,172 within | 9fa7184, signoff-run-1 |
| flat timing across both levels | WNS >= 0, both modes, SS and FF | base pair: func setup +15.7 ps at SS, hold +5.2 ps at FF; recovered pair: +7.1 ps, +5.1 ps; shift met | 9fa7184, signoff-run-1 |
| clock levels | each tile copy within 47 ps of the top's mean | pass at SS and FF, base and recovered pair | 9fa7184, signoff-run-1 |
| throughput (bench) | >= 7.98 samples per cycle | 8.0 | signoff-run-1, sign-off bench |
| global loop latency (bench, ports) | <= 18 cycles | 16 | signoff-run-1, sign-off bench |
| tile outline | at most 3753.5 um2 (61.236 x 61.290 um, frozen) | 3753.2 um2 | signoff-run-1 |
| top outline | at most 51130.0 um2 (180.522 x 283.230 um, frozen) | 51129.2 um2 | signoff-run-1 |
| tile utilization | 62% from the scan netlist, placed 60 to 68% | 62.1% placed, 65.7% on the final database (fill aside) | signoff-run-1 |
| tile cells | estimate 23,000 (specification); planned about 16,000 at 16 taps; locked setting 46,000 | 15,264 synthesized, 15,949 placed logic cells | signoff-run-1 |
| top cells (own) | estimate 16,000 (specification); locked setting 32,000 | 20,461 synthesized, 28,594 placed (buffers, hold buffers and ties included) | signoff-run-1 |
| SLVT share | <= 35% of cells | tile 0.5%, top 1.4% | signoff-run-1 |
| RVT after recovery | >= 32% of cells | tile 6.0% to 33.0%, top 20.6% to 33.0% | signoff-run-1 |
| leakage at TT, before and after recovery | reported | sign-off: tile 0.0200 to 0.0147 mW. `make vt-report`: tile 0.0189 to 0.0137 mW; top own cells 0.0374 to 0.0327 mW, eight tiles 0.151 to 0.110 mW, eight SRAMs 1.031 mW (estimate), total 1.220 to 1.173 mW | signoff-run-1, `doc/recovery.rst` |
| power at TT, workload | reported | tile 8.91 mW, top 144.5 mW (tiles at their own figure) | signoff-run-1 |
| static IR drop | 0.5% tile, 2.0% top, 2.5% summed | tile 0.25%, top 1.18% (worse rail); IR sum passes for the base and the recovered pair | signoff-run-1 |
| channels between tiles | <= 10 um | 8.0 um | signoff-run-1 |
| scan chains | tile 4, top 8 core and 1 configuration | final netlists: tile 4 chains of 613 to 615 flops, top 9 chains of 79 to 3,333 flops (25,001 flops), loaded, captured and unloaded | signoff-run-1 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | signoff-run-1 |
| mutants | 26 of 30, 14 of 20 control | tile 30 of 30, 18 of 20; top 29 of 30, 16 of 20; the three survivors that change no output are proved equivalent under the reset rule (`make formal`) | signoff-run-1 |

Every figure that involves the SRAM rests on the platform's typical-only `fakeram_256x64` model,
and sign-off times the top with the tile's Liberty views (the flat check reads both netlists), so
those figures are estimates. Run names refer to
`runs/runs.csv` and the run records in `runs/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, verification plan, design review, integration notes, Vt recovery |
| `rtl/` | SystemVerilog, one module per file; `gtr_coef_pkg.sv` and `gtr_seed_pkg.sv` are generated by `model/gen_tables.py` |
| `model/` | cycle-accurate reference model, table and test-case generators, lock study (`check_model.py`) |
| `tests/cases/` | test cases written by `model/gen_cases.py` |
| `tb/` | self-checking testbench and the four-state check |
| `constraints/` | SDC by block and mode (`func`, `shift`) and the flow's own SDC |
| `flow/` | the Tcl flow: stage scripts and each block's setup, floorplan, power, clock and ECO files |
| `formal/` | proofs of the reset mutant survivors (SymbiYosys) |
| `checks/` | the project's own checks (floorplan and scan targets, scan shift, flat timing, Vt mix, IR sum) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs, run records and layout pictures |

## Tools

The project needs the machine's EDA tools on `PATH`: Yosys (with `read_slang`), OpenROAD and
OpenSTA, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout, Python 3 with NumPy, and the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Sign-off is the installed `signoff` command;
only its SIGNOFF PASS counts as signed off.

## Building and testing

    make ci                  # the landing checks that .ci/run calls
    make signoff             # everything from a clean checkout: run it as make -k -j 3 signoff
    make views               # tile GDS, LEF and Liberty per corner, and the top's closed GDS
    make tile-vt top-vt      # the Vt-recovery ECO of each level
    make handoff             # hand-off views of both recovered levels, with build/handoff/MANIFEST.tsv
    make vt-report           # the recovery table of each level (build/report/vt)
    make formal              # proofs of the three reset mutant survivors
    make check-own           # scan shift, flat timing, clock levels, Vt mix and IR sum
    make bench               # sign-off's function checks of the RTL
    make cases               # regenerate the test cases from the model

`make signoff` builds the tile, the top with its two timing rounds, both Vt recoveries, runs the
four sign-off configurations (`gtr_tile`, `gtr_top`, `gtr_tile_vt`, `gtr_top_vt`) in `func` and
`shift` at SS, TT and FF, then the own checks (four-state run, floorplan and scan targets, scan
shift through every chain at both levels, flat timing and clock levels on the base and the
recovered pair, Vt mix, IR sum) and the hand-off views. Each step writes its status to
`build/signoff/status`, and the target fails at the end if any step failed. It takes about four
hours at 8 routing threads; the top's detailed route (47 minutes), its two timing rounds (39 and
36 minutes) and the scan shift simulation of the top (about 80 minutes) are the longest steps.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.

`make ci` runs the landing checks side by side: the model's lock study, the generated files, the
function checks of both levels, the four-state run, the formal proofs, the tile flow through
global placement with its floorplan check and that check's failing inputs, and the early sign-off
of the placed tile and the synthesized top. The top's mutant proofs take about 22 GB each, so
they run last and on one core. One fresh-clone run took 70 minutes (12 passed, 0 failed) with
the clean `make signoff` run on the same machine; the top's mutants took 65 of them. Three runs
on an idle machine have not been made.

## RTL freeze

The RTL was frozen at commit 6b8c3f7. One change followed, for the flat timing report: the
detector output buffer keeps its two words behind pointers, so that `det<i>_ready` reaches no
clock-gate enable (commits f71878e and a98835f). The specification's RTL freeze section has the
reason.

## Open items

- The top's port skew: one register over the limit (`signoff/pending`), so the top and the
  recovered top are not signed off. The same clock-gate move that fixed the detector buffers'
  256 registers has not been made for the packer gate in front of it.
- The first timing round leaves `clkbuf_leaf_12_clk` in the top driving nothing, after the four
  clock gates it fed moved one level up. It is a dead cell, and the next round should remove it.
- Only one CI run with finished mutant proofs has been timed, on a loaded machine.
- The release 1.0 runs (`signoff run --release`) have not been made, because the top does not
  pass.
- The SRAM and tile figures at the top are estimates (typical-only SRAM model, abstract views).
- The flow's stream script ends with status 0 on its own error message under KLayout 0.30.8; the
  stage still stops because its output is missing, but the message is lost.
- A track in the Mueller and Muller false lock at 0.5 UI keeps a weight of about 149 with the
  default threshold (8192). A threshold of 2048 removes it but slows acquisition from a cold start
  through the coast windows. The default stays at 8192, and the trade-off is in the specification.
