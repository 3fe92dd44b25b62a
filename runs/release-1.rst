Release run 1: a clean make signoff from a fresh clone, and the release bars
==========================================================================

The run started at 23:26 UTC in a fresh clone of commit f41fe11 with an empty ``build/`` (a link
to an empty folder), as a new user would make it::

    git clone <repository> && cd <clone>
    make -k -j 3 signoff FLOW_THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=4 CHECK_THREADS=4 \
      SIGNOFF_FLAGS="--record --release"

Combining the two flags was a mistake of this run: signoff refuses them together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so each of the four sign-off steps of that call stopped at once (exit 2), and the two IR-sum
steps, which read sign-off's reports, failed for want of them. Every build stage and every other
own check of the call ran as written. Sign-off was then run by hand in the same clone, on the same
databases, without rebuilding anything, in two steps for each configuration:

1. the record, with ``--record``: ``gtr_tile`` and ``gtr_tile_vt`` as whole runs
   (``make signoff-gtr_tile signoff-gtr_tile_vt SIGNOFF_FLAGS=--record SIGNOFF_JOBS=3``, the
   GDS files held with ``-o``), ``gtr_top`` and ``gtr_top_vt`` with ``--only`` on the checks
   that give the recorded figures (bench, size, placement, routing, power, slack, sdc,
   constrained, exceptions, clocks: 18 figures each written);
2. the release, ``signoff run signoff/NAME.toml --release`` on each configuration, every check.

The README's build notes now say to run the release after the record. The record renews
``runs/signoff.csv``, which nothing in the build reads.

Stage times
-----------

.. list-table:: Seconds, from the stage logs
   :header-rows: 1

   * - stage
     - tile
     - top
   * - synthesis
     - 16
     - 14
   * - floorplan, power, scan
     - 22
     - 25
   * - global placement, placement
     - 64
     - 171
   * - clock tree
     - 54
     - 216
   * - global route
     - 209
     - 606
   * - detailed route
     - 713
     - 3,197
   * - final stage and GDS
     - 46
     - 73 (the base top has no GDS)
   * - views, one session a corner
     - 44
     - 
   * - first timing round, final
     - 
     - 2,384, 71
   * - second timing round, final, GDS
     - 
     - 1,893, 65, 9
   * - Vt recovery, final, GDS
     - 154, 36, 3
     - 227, 63, 9

The call's flow ended at 02:16 (2 h 50 min); the top's scan shift simulation, the longest own
check, ran from 02:11 to 03:27.

The top's timing rounds
-----------------------

The first round buffered 274 outputs, moved the clock pins of six clock gates whose port
registers arrived more than 25 ps after the mean (the first output gate of detector stream 1,
both gates of streams 5 and 6, and the packer gate of tile 1's track 3 in front of the first
register of scan chain 2) up the tree, removed ``clkbuf_leaf_12_clk``, which then drove
nothing, and repaired slew, setup and hold: 566 cells added or changed, 1,101 nets rerouted,
0 router violations. Each gate moved one level; the packer gate's port register then read
+14.2 ps from the mean at SS, the output gates' registers -18 to -25 ps. The second round
repaired hold on the extracted parasitics of that routing: 86 cells, 171 nets, 0 router
violations. The flow's final report of the top then read
setup +16.7 ps at SS and hold +5.6 ps at FF, the figures that sign-off gives.

Sign-off verdicts
-----------------

Records (``--record``)::

    SIGNOFF PASS gtr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gtr_tile_vt: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PARTIAL gtr_top (not signed off): 10 passed; not applicable: record; not run: ... (--only)
    SIGNOFF PARTIAL gtr_top_vt (not signed off): 10 passed; not applicable: record; not run: ... (--only)

Release (``--release``)::

    SIGNOFF PASS gtr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gtr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS gtr_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gtr_top_vt: 31 passed; not applicable: antenna, rebuilt, faults

All four configurations pass the release bars, with ``signoff/pending`` empty and every recorded
figure within 2% of ``runs/signoff.csv`` (``record``, 20 of 20 items at each top). The release
runs took 29 minutes (tile, two jobs), 36 minutes (top), 28 minutes (recovered tile, two jobs)
and 33 minutes (recovered top); the top and the recovered top ran one after the other, beside the
tiles' runs and the top's scan shift.

The mutant check passed at both tops, but sign-off's own analysis of the survivors was stopped
for memory (``yosys exited with -9``). At the top it stopped in the first step (differences that
no output uses), so all five survivors (top 6, 90, 93, 99 and 100) count, giving 29 of 30 and
16 of 20. At the recovered top that step finished and proved four of them equivalent (30 of 30
and 19 of 20 counted), and the second step stopped, leaving top 99, which ``make formal``
proves under the reset rule (``doc/verification.rst``). The tile's draw left tile 94 and 106, the
other two that ``make formal`` proves.

Figures per level
-----------------

.. list-table:: Final databases; sign-off's figures where it gives them
   :header-rows: 1

   * - figure
     - tile
     - tile, Vt recovery
     - top (eco2)
     - top, Vt recovery
   * - setup WNS at SS
     - +22.0 ps
     - +16.7 ps
     - +16.7 ps
     - +8.0 ps
   * - TNS
     - 0
     - 0
     - 0
     - 0
   * - hold WNS at FF
     - +6.5 ps
     - +6.5 ps
     - +5.6 ps
     - +5.5 ps
   * - global-route overflow
     - 0
     - (routing kept)
     - 0
     - (routing kept)
   * - router violations
     - 0
     - (routing kept)
     - 0 (route and both timing rounds)
     - (routing kept)
   * - DRC (sign-off)
     - pass
     - pass
     - pass, 3 of 3
     - pass, 3 of 3
   * - static IR drop, worse rail
     - 0.25%
     - 0.24%
     - 1.18%
     - 1.18%
   * - power at TT, workload
     - 8.91 mW
     - 8.77 mW
     - 144.5 mW
     - 143.3 mW
   * - logic cells
     - 15,949
     - 15,949
     - 28,712
     - 28,712
   * - RVT share
     - 6.0%
     - 33.0%
     - 21.0%
     - 33.0%
   * - mutants
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 29 of 30, 16 of 20
     - 30 of 30, 19 of 20 (4 proved equivalent)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state run
     - FOURSTATE PASS (1,568 detector words, no unknown output)
   * - floorplan and scan targets, final databases
     - tile 11 of 11, top 14 of 14 (outlines as frozen, tile utilization 65.7% within 60 to 68%,
       4 and 9 chains traced)
   * - flat timing, base pair
     - PASS: func SS setup +16.7 ps, func FF hold +5.6 ps; shift SS +788.0 / +19.9 ps, shift FF
       hold +5.7 ps
   * - flat timing, recovered pair
     - PASS: func SS setup +8.0 ps, func FF hold +5.5 ps; shift SS +753.5 / +19.9 ps, shift FF
       hold +6.1 ps
   * - clock levels, both pairs
     - PASS: every tile copy within 47 ps of the top registers' mean at SS and FF
   * - Vt mix
     - PASS: tile SLVT 0.5%, RVT 6.0% to 33.0%; top SLVT 1.4%, RVT 21.0% to 33.0%
   * - scan shift, final netlists
     - PASS: tile 4 chains of 613 to 615 flops (2,458), top 9 chains of 79 to 3,333 flops
       (25,001), loaded, captured and unloaded at scan_out
   * - IR sum, base and recovered pair
     - PASS: base pair VDD 0.23% + 1.07% = 1.31%, VSS 0.25% + 1.18% = 1.43%; recovered pair
       VDD 1.30%, VSS 1.42% (2.5% allowed)
   * - hand-off views
     - built from the recovered databases: ``build/handoff/MANIFEST.tsv``, 24 files, commit
       f41fe11, tree clean

The IR sums ran by hand after the release runs, with the Makefile's own command on their reports
(``make own-ir own-ir_vt`` with the sign-off steps held by ``-o``).

``make vt-report`` on the same databases gives the tables in ``doc/recovery.rst``. The layout
pictures in ``runs/pictures`` are of this run's closed databases.

CI
--

``.ci/run`` in a fresh clone of f41fe11 with an empty ``HOME``, started 00:45 beside this run's
top flow: 13 passed, 0 failed, 3,881 s.
