# Halling-GTR

Halling-GTR is the global timing-recovery block of a 32-track tape read channel, built in ASAP7
for a 1.0625 GHz core clock. The phase errors of all 32 tracks, weighted by how reliable each track
is, are combined into one tape-velocity estimate that is broadcast back to every track as a 24-bit
frequency word; each track keeps only a small residual loop. The block is eight identical hardened
tiles (`gtr_tile`, four interleaved tracks each, with a 16-tap interpolating filter) under one top
level (`gtr_top`) that holds the sample feeders, the weighted reduction and normalization, the
global loop and eight 256x64 SRAM buffers for the detector streams.

![gtr_top of sign-off run signoff-run-2 (the same layout as release run release-1) after its two timing rounds: eight tiles in two columns and the two SRAM stacks in the spine, their outlines in white over M2 to M6, with the spine logic around them; drawn again from that run's databases after the outlines were added to the picture script](runs/pictures/gtr_top.png)

Release 1.0 is commit f41fe11. One `make signoff` from a fresh clone with an empty `build/`
(sign-off run signoff-run-2 at 5be5672, which changes only documents against f41fe11,
`runs/signoff-run-2.rst`) built both levels, the top's two timing rounds, both Vt recoveries and
the hand-off views, and its own sign-off steps gave SIGNOFF PASS at all four configurations with
`--record`: the tile (27 checks), the top (29), the recovered tile (28) and the recovered top (30),
with `signoff/pending` empty, and every own check of the call passed: flat timing across both
levels, clock levels and the IR sum on the base and the recovered pair, the scan shift through
every chain at both levels, the Vt mix, the four-state run and the floorplan and scan targets. The
call ended with `signoff: 0 runs failed` in 12,200 s. It repeated release run release-1
(`runs/release-1.rst`) exactly: the same final netlists and the same recorded figures. On
release-1's databases all four configurations also give SIGNOFF PASS with `--release` (28, 30,
29 and 31 checks, the record compared). The design is signed off, with the estimates and open
items listed below.

## Release 1.1

Release 1.1 adds the specification's false-lock indicator to the tile as a functional ECO on the
released, Vt-recovered tile: a track whose Mueller and Muller detector sits at the false lock at
half a UI gets zero weight and its phase is moved by half a UI, with no new port, pin or register
of the register map. Release 1.0's RTL, scripts and databases stay as they are and `make` still
rebuilds them; the RTL, model and bench change is `eco/eco1.patch`, which `make eco1-src` applies
to a copy in `build/eco1/src`, and the ECO's own flow is `flow/eco1.mk` with
`flow/scripts/eco_function.tcl` and its patch logic `eco/gtr_tile_eco1_patch.sv`.

Release 1.1 is commit f49afa6. One `make signoff` from a fresh clone with an empty `build/`
(release run release-1.1, `runs/release-1.1.rst`) built release 1.0's two levels, the top's two
timing rounds, both Vt recoveries, release 1.1's ECO tile and top and the hand-off views of both
releases, and its six sign-off steps, each with `--release` against the committed record, gave
SIGNOFF PASS: `gtr_tile` (28 checks), `gtr_top` (30), `gtr_tile_vt` (29), `gtr_top_vt` (31),
`gtr_tile_eco1` (29; equiv proves all 2,538 registers against the resynthesized patched RTL;
frozen: no existing cell moved or removed, 72 changed to another Vt in place) and `gtr_top_eco1`
(31; frozen: nothing of the top changed). Every own check passed but one: the ECO tile's
utilization, 69.3% against the 60 to 68% target. Two misses stand in `signoff/pending`: that
utilization, and that the ECO routes every net of the tile again rather than the changed nets
alone (an incremental route of the changed nets left 651 router violations in three rounds).
Release 1.0 (below) stands as it was, and `make` still builds and signs it off.

| release 1.1 target | specification | measured | commit, run |
|---|---|---|---|
| false-lock case, model | the track reaches weight zero and lasting true lock; none in true lock sets the indicator; cold start not slower than 1.0 | lock study passes on the patched model: weight zero 149 to 254 samples after entering, weight above 200 from 167 to 271; no set in 16 true-lock runs at noise 8 to 32; cold start 273 to 586 samples against 1,606 to over 3,000 for release 1.0's model; release 1.0's model fails the same cases (14 failed) | 374901d, `runs/eco1-model.rst` |
| bench against the model | every run passes | 12 of 12 runs BENCH PASS with the false-lock cases (`false_lock`, `false_lock_edges`, `false_lock_coast`, `false_lock_band`, `false_lock_states`, `false_lock_fast`, `false_lock_slow`, `false_lock_reset`); the first RTL version failed six of them (`doc/verification.rst`) | 1c1a17f, `runs/eco1-function.rst` |
| coverage, patched RTL | 90% of lines and branches | 100% and 100% (tile and top configurations) | 1c1a17f, `runs/eco1-function.rst` |
| mutants, patched RTL | 26 of 30, 14 of 20 control | tile: 30 of 30, 18 of 20, every mutant of the changed modules caught or proved equivalent (1c1a17f); top: 30 of 30, 19 of 20, survivor 100 being release 1.0's top 99 in the unchanged filter (374901d) | `runs/eco1-function.rst` |
| sign-off, ECO tile | SIGNOFF PASS with `--release` | SIGNOFF PASS with `--release`, 29 checks (record compared) | f49afa6, release-1.1 |
| sign-off, ECO top | SIGNOFF PASS with `--release` | SIGNOFF PASS with `--release`, 31 checks (frozen from the recovered top's DEF, levels, record compared) | f49afa6, release-1.1 |
| ECO tile timing | setup and hold met at SS and FF | setup +10.1 ps (SS), +326.4 ps (FF); hold +34.2 ps (SS), +10.3 ps (FF) (sign-off) | 8ccea67 |
| ECO frozen figures | existing cells not moved; only changed nets rerouted | tile: 1,090 cells added (80 registers), 0 moved or removed, 72 Vt swaps in place; 8,502 nets rerouted where 1,318 changed, a miss (`signoff/pending`); top: 0 of each | 8ccea67, eco1-tile-1; f49afa6, eco1-top-1 |
| leakage at TT, ECO tile | reported | 0.0137 to 0.0143 mW | 8ccea67 |
| Vt mix after the ECO | SLVT at most 35%, RVT at least 32% | tile SLVT 0.8%, RVT 36.8% (own check, 17,034 cells); top 1.4%, 33.0% (own check) | 8ccea67 |
| tile utilization after the ECO | placed 60 to 68% | 69.3%, missed (`signoff/pending`) | 8ccea67 |
| flat timing, ECO pair | WNS >= 0, both modes, SS and FF | func setup +8.0 ps at SS, hold +5.5 ps at FF; shift met | f49afa6, release-1.1 |
| clock levels, ECO pair | each tile copy within 47 ps of the top's mean | +18.3 to +23.9 ps at SS, -5.3 to -1.6 ps at FF | f49afa6, release-1.1 |
| IR sum, ECO pair | 2.5% | 1.43% (VSS), 1.34% (VDD) | f49afa6, release-1.1 |
| scan, ECO pair | full scan through every chain | tile: 4 chains of 615 to 679 flops, 2,538 scan flops; top: 9 chains of 79 to 3,413 flops, 25,641 scan flops (release 1.0's 25,001 and the eight tiles' 640 new ones); each loaded, captured and unloaded at scan_out | f49afa6, release-1.1 |

## Targets and results

Figures are from sign-off run signoff-run-2 at commit 5be5672 (the design of f41fe11), which gave
the same figures as release run release-1 at f41fe11, unless the row says otherwise.

| target | specification | measured | commit, run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS in the `make signoff` call, 27 checks with `--record`; with `--release` 28 checks (f41fe11, release-1) | 5be5672, signoff-run-2 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS in the `make signoff` call, 29 checks with `--record`; with `--release` 30 checks (f41fe11, release-1) | 5be5672, signoff-run-2 |
| sign-off, tile Vt recovery | SIGNOFF PASS | SIGNOFF PASS in the `make signoff` call, 28 checks with `--record` (frozen among them); with `--release` 29 checks (f41fe11, release-1) | 5be5672, signoff-run-2 |
| sign-off, top Vt recovery | SIGNOFF PASS | SIGNOFF PASS in the `make signoff` call, 30 checks with `--record` (frozen and the tile level among them); with `--release` 31 checks (f41fe11, release-1) | 5be5672, signoff-run-2 |
| core clock, setup at SS with 5% OCV | 941 ps, WNS >= 0 | tile +22.0 ps, top +16.7 ps; recovered tile +16.7 ps, recovered top +8.0 ps (sign-off) | 5be5672, signoff-run-2 |
| hold at FF | >= 0 | tile +6.5 ps, top +5.6 ps; recovered +6.5 ps and +5.5 ps (sign-off) | 5be5672, signoff-run-2 |
| port-register skew | within 47.05 ps of the mean | every port register of both levels within it (sign-off `clocks`, 16 of 16 items at the top) | 5be5672, signoff-run-2 |
| flat timing across both levels | WNS >= 0, both modes, SS and FF | base pair: func setup +16.7 ps at SS, hold +5.6 ps at FF; recovered pair: +8.0 ps, +5.5 ps; shift met | 5be5672, signoff-run-2 |
| clock levels | each tile copy within 47 ps of the top's mean | pass at SS and FF, base and recovered pair | 5be5672, signoff-run-2 |
| throughput (bench) | >= 7.98 samples per cycle | 8.0 | 5be5672, signoff-run-2 |
| global loop latency (bench, ports) | <= 18 cycles | 16 | 5be5672, signoff-run-2 |
| tile outline | at most 3753.5 um2 (61.236 x 61.290 um, frozen) | 3753.2 um2 | 5be5672, signoff-run-2 |
| top outline | at most 51130.0 um2 (180.522 x 283.230 um, frozen) | 51129 um2 | 5be5672, signoff-run-2 |
| tile utilization | 62% from the scan netlist, placed 60 to 68% | 65.7% on the final database (fill aside) | 5be5672, signoff-run-2 |
| tile cells | estimate 23,000 (specification); planned about 16,000 at 16 taps; locked setting 46,000 | 15,264 synthesized, 15,949 logic cells on the final database | 5be5672, signoff-run-2 |
| top cells (own) | estimate 16,000 (specification); locked setting 32,000 | 20,461 synthesized, 28,712 on the final database (buffers, hold buffers and ties included) | 5be5672, signoff-run-2 |
| SLVT share | <= 35% of cells | tile 0.5%, top 1.4% | 5be5672, signoff-run-2 |
| RVT after recovery | >= 32% of cells | tile 6.0% to 33.0%, top 21.0% to 33.0% | 5be5672, signoff-run-2 |
| leakage at TT, before and after recovery | reported | sign-off: tile 0.0200 to 0.0147 mW. `make vt-report`: tile 0.0189 to 0.0137 mW; top own cells 0.0374 to 0.0328 mW, eight tiles 0.151 to 0.110 mW, eight SRAMs 1.031 mW (estimate), total 1.220 to 1.173 mW (estimate) | 5be5672, signoff-run-2 (`make vt-report` on its databases after the call gave the tables of release-1, commit line aside), `doc/recovery.rst` |
| power at TT, workload | reported | tile 8.91 mW, top 144.5 mW (tiles at their own figure); recovered 8.77 mW and 143.3 mW | 5be5672, signoff-run-2 |
| static IR drop | 0.5% tile, 2.0% top, 2.5% summed | tile 0.25%, top 1.18% (worse rail); IR sum 1.43% (base pair) and 1.42% (recovered pair) on the worse rail | 5be5672, signoff-run-2 |
| channels between tiles | <= 10 um | 7.97 to 8.02 um (own floorplan check) | 5be5672, signoff-run-2 |
| scan chains | tile 4, top 8 core and 1 configuration | final netlists: tile 4 chains of 613 to 615 flops, top 9 chains of 79 to 3,333 flops (25,001 flops), loaded, captured and unloaded | 5be5672, signoff-run-2 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 5be5672, signoff-run-2 |
| mutants | 26 of 30, 14 of 20 control | tile 30 of 30, 18 of 20; top 29 of 30, 16 of 20; of the survivors, three are proved equivalent under the reset rule (`make formal`), and sign-off's own analysis of the top's survivors was stopped for memory in both runs and finished when run alone with one job, leaving only top 99 (`doc/verification.rst`) | 5be5672, signoff-run-2; the same in f41fe11, release-1 |
| CI | passes from a fresh clone | 13 passed in 3,881 s (fresh clone of f41fe11, beside the release run's flow); earlier 4,174 s (fresh clone) and 3,956 s (landing CI) | see Building and testing |

Every figure that involves the SRAM rests on the platform's typical-only `fakeram_256x64` model,
and sign-off times the top with the tile's Liberty views (the flat check reads both netlists), so
those figures are estimates. Run names refer to `runs/runs.csv` and the run records in `runs/`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, verification plan, design review, integration notes, Vt recovery |
| `rtl/` | SystemVerilog, one module per file; `gtr_coef_pkg.sv` and `gtr_seed_pkg.sv` are generated by `model/gen_tables.py` |
| `model/` | cycle-accurate reference model, table and test-case generators, lock study (`check_model.py`) |
| `tests/cases/` | test cases written by `model/gen_cases.py` |
| `tb/` | self-checking testbench, the four-state check and the power-up check |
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
    make powerup             # the register port's power-up run (Icarus)

`make signoff` builds the tile, the top with its two timing rounds and both Vt recoveries, runs
the four sign-off configurations (`gtr_tile`, `gtr_top`, `gtr_tile_vt`, `gtr_top_vt`) in `func`
and `shift` at SS, TT and FF, then the own checks (four-state run, power-up run, floorplan and
scan targets, scan shift through every chain at both levels, flat timing and clock levels, Vt mix
and IR sum, on the base and the recovered pair) and the hand-off views (`build/handoff`). Each
step writes its status to `build/signoff/status`, and the target fails at the end if any step failed. In sign-off run
signoff-run-2 the call took 3 hours 23 minutes (12,200 s) at 8 routing threads, with nothing else
running; the top's detailed route (41 minutes), its two timing rounds (34 and 29 minutes), the
scan shift simulations of both levels (60 minutes) and the top's two sign-off runs (28 and 24 minutes,
one after the other) are the longest steps.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. A release is judged afterwards, in runs of
their own, with `signoff run signoff/NAME.toml --release` for each configuration, or by
`make signoff SIGNOFF_FLAGS=--release` once the record holds every configuration: signoff refuses
`--release` together with `--record` (SIGNOFF ERROR), since a release compares its figures with
the record.

`make ci` runs the landing checks side by side: the model's lock study, the generated files, the
function checks of both levels, the four-state run, the power-up run, the formal proofs, the tile flow through
global placement with its floorplan check and that check's failing inputs, and the early sign-off
of the placed tile and the synthesized top. The top's mutant proofs take about 22 GB each, so
they run last and on one core. Three CI runs from a fresh checkout have been timed, none on an
idle machine: 4,174 s (12 passed, beside the clean `make signoff` of run signoff-run-1), 3,956 s
(the landing CI of 8326496, as it reported) and 3,881 s (13 passed, fresh
clone of f41fe11 with an empty `HOME`, beside the top's detailed route and first timing round of
release run release-1). The top's mutants take about an hour of each.

## RTL freeze

The RTL was frozen at commit 6b8c3f7. One change followed, for the flat timing report: the
detector output buffer keeps its two words behind pointers, so that `det<i>_ready` reaches no
clock-gate enable (commits f71878e and a98835f). The specification's RTL freeze section has the
reason.

## Open items

- The SRAM and tile figures at the top are estimates (typical-only SRAM model, abstract views).
- In release-1 and signoff-run-2, sign-off's own analysis of the top's mutant survivors (whether
  a survivor changes no output) ran out of memory (`yosys exited with -9`) beside the other
  steps, so it counted five survivors untried; the mutant bars passed without it (29 of 30,
  16 of 20). Run alone with one job (`signoff run signoff/gtr_top.toml -j 1 --only mutants`,
  4,133 s, 26 GB) on signoff-run-2's databases, it proved four of them equivalent (30 of 30,
  19 of 20) and left top 99, which `make formal` proves; `doc/verification.rst` has the detail.
- In release 1.0 a track in the Mueller and Muller false lock at 0.5 UI keeps a weight of about
  149 with the default threshold (8192). Release 1.1's false-lock indicator removes it; it is
  specified, modelled, written, verified against the model, and its ECO pair gives SIGNOFF PASS
  with `--release` in release run release-1.1 (above). The indicator's own limits (averaging shifts outside 1 to 6, tracks whose average
  stays in the band, a later recovery after some quiet dropouts) are in the specification.
