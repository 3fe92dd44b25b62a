# Halling-GTR

Halling-GTR is the global timing-recovery block of a 32-track tape read channel, built in ASAP7
for a 1.0625 GHz core clock. The phase errors of all 32 tracks, weighted by how reliable each track
is, are combined into one tape-velocity estimate that is broadcast back to every track as a 24-bit
frequency word; each track keeps only a small residual loop. The block is eight identical hardened
tiles (`gtr_tile`, four interleaved tracks each, with a 16-tap interpolating filter) under one top
level (`gtr_top`) that holds the sample feeders, the weighted reduction and normalization, the
global loop and eight 256x64 SRAM buffers for the detector streams.

![gtr_top of release 1.2 (sign-off run r12-signoff) after its two timing rounds: eight tiles in two columns and the two SRAM stacks in the spine, their outlines in white over M2 to M6, with the spine logic around them](runs/pictures/gtr_top.png)

Release 1.2 is commit 42eeb1e; the commits after it change only documents and run records. Its
RTL holds release 1.1's false-lock indicator, until then an ECO patch, and mends two faults of
releases 1.0 and 1.1, each with a test that failed before the mend (`runs/r12-function.rst`):

- The register port's request register falls whenever `cfg_req` is low. Before, a request
  register that powered up set was served by the core after its hold-off when `cfg_rst_n` came
  later, and `cfg_ack` rose without `cfg_req`.
- The reliability estimator forms the whole average update at P9 with one value of the
  averaging shift `A`. Before, a sample that waited in P8 while RELIABILITY was changed at a stop
  was averaged with two shifts.

Both levels were laid out again from this RTL in sign-off run r12-signoff (`runs/r12-signoff.rst`),
with the frozen outlines, pins and register map of release 1.0. All four configurations give SIGNOFF
PASS with `--record`: the tile (27 checks), the top (29), the recovered tile (28) and the recovered
top (30, frozen among them), and every own check passes (`make signoff-summary`: `signoff: 0 runs
failed`), with `signoff/pending` empty. The two tile configurations also pass with `--release` (28
and 29); the top configurations were not run with `--release`. The top's first complete sign-off had
failed `levels` alone, because make had streamed the tile's GDS again with new header dates after
the tile's sign-off judged it, and it passed once the judged GDS was back. The run was made step by
step in the checkout, not as one `make signoff` call from a fresh clone.

Release 1.1's ECO (patch, scripts and sign-off configurations) is no longer built; its files are
kept in `eco/release-1.1` outside the build and CI, and they run at commit f49afa6, where
`doc/eco.rst` describes them. Releases 1.0 (f41fe11, release run release-1) and 1.1 (f49afa6,
release run release-1.1) stand as recorded in `runs/release-1.rst` and `runs/release-1.1.rst`,
and `doc/integration.rst` lists every release.

## Targets and results

Figures are from sign-off run r12-signoff on the databases of release 1.2 unless the row says
otherwise.

| target | specification | measured | commit, run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | SIGNOFF PASS, 27 checks with `--record`; 28 with `--release` | 42eeb1e, r12-signoff |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks with `--record`, on the tile GDS that the tile's sign-off judged (a first run failed `levels` on a re-streamed tile GDS) | 42eeb1e, r12-signoff |
| sign-off, tile Vt recovery | SIGNOFF PASS | SIGNOFF PASS, 28 checks with `--record` (frozen among them); 29 with `--release` | 42eeb1e, r12-signoff |
| sign-off, top Vt recovery | SIGNOFF PASS | SIGNOFF PASS, 30 checks with `--record` (frozen among them: nothing but Vt changed) | 42eeb1e, r12-signoff |
| core clock, setup at SS with 5% OCV | 941 ps, WNS >= 0 | tile +18.1 ps, top +23.4 ps; recovered tile +12.1 ps, recovered top +14.4 ps (sign-off) | r12-signoff |
| hold at FF | >= 0 | tile +9.4 ps, top +5.2 ps; recovered +8.9 ps and +5.2 ps (sign-off) | r12-signoff |
| port-register skew | within 47.05 ps of the mean | every port register of both levels within it (sign-off `clocks`: tile 20.0 ps, top 37.5 ps at worst, 0 of 1,172 over) | r12-signoff |
| flat timing across both levels | WNS >= 0, both modes, SS and FF | base pair: func setup +20.4 ps at SS, hold +2.0 ps at FF; recovered pair: +14.4 ps, +2.0 ps; shift met (the first top layout had -4.6 ps hold, `runs/r12-signoff.rst`) | r12-signoff |
| clock levels | each tile copy within 47 ps of the top's mean | pass at SS and FF, base and recovered pair (tile copies -14.9 to +1.1 ps from the top's mean) | r12-signoff |
| throughput (bench) | >= 7.98 samples per cycle | 8.0 | r12-signoff |
| global loop latency (bench, ports) | <= 18 cycles | 16 | r12-signoff |
| tile outline | at most 3753.5 um2 (61.236 x 61.290 um, frozen) | 3753.2 um2 | r12-signoff |
| top outline | at most 51130.0 um2 (180.522 x 283.230 um, frozen) | 51129 um2 | r12-signoff |
| tile utilization | 62% from the scan netlist, placed 60 to 68% | 67.8% on the final database (own check) | r12-signoff |
| tile cells | estimate 23,000 (specification); planned about 16,000 at 16 taps; locked setting 46,000 | 15,384 synthesized, 16,666 logic cells on the final database | r12-signoff |
| top cells (own) | estimate 16,000 (specification); locked setting 32,000 | 20,525 synthesized, 29,934 on the final database (buffers, hold buffers and ties included, the 16 macros counted) | r12-signoff |
| SLVT share | <= 35% of cells | tile 2.4%, top 0.6% (own check) | r12-signoff |
| RVT after recovery | >= 32% of cells | tile 6.4% to 33.0%, top 24.4% to 33.0% (own check and recovery report) | r12-signoff |
| leakage at TT, before and after recovery | reported | `make vt-report`: tile 0.0231 to 0.0176 mW; top own cells 0.0349 to 0.0322 mW, eight tiles 0.185 to 0.141 mW, eight SRAMs 1.031 mW (estimate), total 1.251 to 1.204 mW (estimate), `doc/recovery.rst` | r12-signoff |
| power at TT, workload | reported | tile 9.11 mW, top 146.2 mW (tiles at their own figure); recovered 8.96 mW and 145.0 mW | r12-signoff |
| static IR drop | 0.5% tile, 2.0% top, 2.5% summed | tile 0.27%, top 1.22% (worse rail); IR sum 1.44% (VSS) on both pairs (own check) | r12-signoff |
| channels between tiles | <= 10 um | 7.97 to 8.02 um (own floorplan check) | r12-signoff |
| scan chains | tile 4, top 8 core and 1 configuration | final netlists: tile 4 chains of 630 to 631 flops (2,523), top 9 chains of 79 to 3,358 flops (25,521), loaded, captured and unloaded (own scan shift) | 42eeb1e, r12-signoff |
| coverage | 90% of lines and branches | 100% and 100% at both levels (tile sign-off; top function check of CI) | r12-signoff; CI of 3560ab4 |
| mutants | 26 of 30, 14 of 20 control | tile 30 of 30, 18 of 20 (sign-off); top 29 of 30, 16 of 20 (sign-off; its survivor analysis was stopped for memory, and in the top's first complete run, where it finished, 30 of 30 and 19 of 20) | r12-signoff; CI of 3560ab4 |
| register port after a late configuration reset | no access without a request, defaults after both resets | bench `resets` run and power-up run (62 cases) pass; both failed on release 1.1's port | 22802b4, `runs/r12-function.rst` |
| settings written at a stop | each acts at one edge, waiting samples finished with the new settings | `average_stop` and `settings_stop` pass; release 1.1's estimator failed `average_stop` (902 checks) | cf232d9, `runs/r12-function.rst` |
| CI | passes from a fresh clone | 14 passed in 2,386 s (fresh clone of 3560ab4 with an empty `HOME`, beside the top's route and the tile's sign-off) | CI of 3560ab4 |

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
    make signoff-summary     # the verdict of every sign-off step from build/signoff/status

`make signoff` builds the tile, the top with its two timing rounds and both Vt recoveries, runs
the four sign-off configurations (`gtr_tile`, `gtr_top`, `gtr_tile_vt`, `gtr_top_vt`) in `func`
and `shift` at SS, TT and FF, then the own checks (four-state run, power-up run, floorplan and
scan targets, scan shift through every chain at both levels, flat timing and clock levels, Vt mix
and IR sum, on the base and the recovered pair) and the hand-off views (`build/handoff`). Each
step writes its status to `build/signoff/status`, and the target fails at the end if any step failed. In sign-off run
signoff-run-2 (release 1.0) the call took 3 hours 23 minutes (12,200 s) at 8 routing threads, with
nothing else running; the top's detailed route (41 minutes), its two timing rounds (34 and 29
minutes), the scan shift simulations of both levels (60 minutes) and the top's two sign-off runs
(28 and 24 minutes, one after the other) are the longest steps. Since release 1.2 each timing
round routes every net again and takes about 45 minutes (`runs/r12-signoff.rst`).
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

The RTL was frozen at commit 6b8c3f7. Two changes followed. For the flat timing report, the
detector output buffer keeps its two words behind pointers, so that `det<i>_ready` reaches no
clock-gate enable (commits f71878e and a98835f). Release 1.2 folds release 1.1's false-lock
indicator into the RTL and mends the register port and the average update (commit 2948cad), each
mend with a test that failed before it. The specification's RTL freeze section has the reasons.

## Open items

- The SRAM and tile figures at the top are estimates (typical-only SRAM model, abstract views).
- Sign-off's own analysis of the top's mutant survivors (whether a survivor changes no output)
  runs out of memory (`yosys exited with -9`) when other large steps run beside it, and then
  leaves five survivors untried; the bars pass without it (29 of 30, 16 of 20, in the top's
  sign-off of r12-signoff and in CI of 3560ab4). In the top's first complete run of r12-signoff
  it finished (30 of 30, 19 of 20), leaving top 100 (release 1.0's top 99), which `make formal`
  proves; `doc/verification.rst` has the detail.
- The top's two timing rounds route every net again from its kept guide, because an incremental
  route of the touched nets stopped on DRT-1231 at an untouched flop's pin (`runs/r12-signoff.rst`).
  Each round takes about 45 minutes where an incremental route took a few.
- The false-lock indicator's own limits (averaging shifts outside 1 to 6, tracks whose average
  stays in the band, a later recovery after some quiet dropouts) are in the specification.
