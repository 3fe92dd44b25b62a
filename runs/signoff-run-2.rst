Sign-off run 2: one make signoff from a clean checkout, whose own sign-off steps give the verdicts
=================================================================================================

The run started at 04:49 UTC in a fresh clone of commit 5be5672 with an empty ``build/`` (a link
to an empty folder), with the call that the README gives::

    git clone <repository> && cd <clone>
    make -k -j 3 signoff FLOW_THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=4 CHECK_THREADS=4 \
      SIGNOFF_FLAGS=--record

Commit 5be5672 changes only documents and run records against f41fe11 (release 1.0), so the
design, constraints and flow are those of release run release-1. Nothing was run by hand: every
stage, the four sign-off configurations with ``--record``, and every own check ran inside this one
call, which ended at 08:13 with::

    signoff: 0 runs failed
    elapsed 12200.42 s

Reproduction of release-1
-------------------------

The thread counts are those of release-1, and the run repeated it: the final netlists of the
tile, the recovered tile, both timing rounds of the top and the recovered top are byte for byte
those of release-1 (``cmp``), every figure that sign-off records is the same (the record rewrote
``runs/signoff.csv`` with no change), and the layout pictures drawn again from this run's GDS are
the same files. The GDS and SPEF files differ in bytes; the tile's SS SPEF differs only in its
``*DATE`` line, and the GDS differences were not read.

Stage times
-----------

.. list-table:: Seconds, from the stage logs
   :header-rows: 1

   * - stage
     - tile
     - top
   * - synthesis
     - 15
     - 15
   * - floorplan, power, scan
     - 28
     - 25
   * - global placement, placement
     - 68
     - 178
   * - clock tree
     - 55
     - 218
   * - global route
     - 212
     - 647
   * - detailed route
     - 576
     - 2,485
   * - final stage and GDS
     - 38
     - 70 (the base top has no GDS)
   * - views, one session a corner
     - 42 (recovered tile 41)
     - 
   * - first timing round, final
     - 
     - 2,060, 75
   * - second timing round, final, GDS
     - 
     - 1,735, 62, 8
   * - Vt recovery, final, GDS
     - 148, 34, 5
     - 214, 64, 8

The flow ended at 07:17 (2 h 28 min). The sign-off steps ran at these times (UTC), the top's two
one after the other:

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - ``gtr_tile``
     - 05:06:15
     - 05:21:59
   * - ``gtr_tile_vt``
     - 05:21:59
     - 05:38:09
   * - ``gtr_top``
     - 07:17:59
     - 07:46:28
   * - ``gtr_top_vt``
     - 07:46:28
     - 08:10:13
   * - top scan shift (the longest own check)
     - 07:13:14
     - 08:13:04

Sign-off verdicts
-----------------

From the call's own sign-off steps (``build/signoff/NAME.log``)::

    SIGNOFF PASS gtr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gtr_tile_vt: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gtr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS gtr_top_vt: 30 passed; not applicable: antenna, rebuilt, faults, record

With ``--record`` the ``record`` check writes the figures (17 at each tile, 18 at each top) and
compares nothing, so it is not applicable; the release runs of release-1 at f41fe11 compared the
same figures with the record and passed it (28, 30, 29 and 31 checks).

Excerpts of the top's report (``build/signoff/gtr_top.log``)::

    PASS  equiv        6 of 6 items passed, 54 s
    PASS  slack        36 of 36 items passed, 241 s
    PASS  clocks       16 of 16 items passed, 558 s
    PASS  ir           2 of 2 items passed, 689 s
    PASS  gatesim      24 of 24 items passed, 980 s
    PASS  drc          3 of 3 items passed, 1523 s
    PASS  mutants      2 of 2 items passed, 1705 s

As in release-1, sign-off's own analysis of the survivors was stopped for memory at both tops
(``yosys exited with -9``). At the top it stopped in its first step, so all five survivors
(top 6, 90, 93, 99 and 100) count: 29 of 30 and 16 of 20, above the bars of 85% and 70%. At the
recovered top the first step proved four equivalent and the second stopped, leaving top 99
(30 of 30, 19 of 20). ``make formal`` proves top 99 and the tile's survivors 94 and 106 under the
reset rule (``doc/verification.rst``).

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
     - 0
     - (routing kept)
   * - DRC (sign-off)
     - pass, 3 of 3, 0 violations
     - pass, 3 of 3, 0 violations
     - pass, 3 of 3, 0 violations
     - pass, 3 of 3, 0 violations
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
   * - mutants
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 29 of 30, 16 of 20
     - 30 of 30, 19 of 20 (4 proved equivalent)

The flow's final report of the base top, before the timing rounds, read setup +11.8 ps and hold
-0.9 ps at FF; the two rounds bring it to the figures above, as in release-1.

Own checks
----------

.. list-table:: From ``build/signoff/own_*.log``
   :header-rows: 1

   * - check
     - result
   * - four-state run
     - FOURSTATE PASS
   * - floorplan and scan targets, final databases
     - PASS: outlines as frozen, tile utilization 65.7% of 3,622 um2 (60 to 68%), 4 and 9 chains
   * - flat timing, base pair
     - PASS: func SS setup +16.7 ps, func FF hold +5.6 ps; shift SS +788.0 / +19.9 ps, shift FF
       hold +5.7 ps
   * - flat timing, recovered pair
     - PASS: func SS setup +8.0 ps, func FF hold +5.5 ps; shift SS +753.5 / +19.9 ps, shift FF
       hold +6.1 ps
   * - clock levels, both pairs
     - PASS: every tile copy within 47 ps of the top registers' mean at SS and FF
   * - Vt mix
     - PASS: tile SLVT 0.5%, RVT 33.0% after recovery; top SLVT 1.4%, RVT 21.0% to 33.0%
   * - scan shift, final netlists
     - PASS: tile 4 chains of 613 to 615 flops (2,458), top 9 chains of 79 to 3,333 flops
       (25,001), loaded, captured and unloaded at scan_out
   * - IR sum, base and recovered pair
     - PASS: VDD 0.23% + 1.07% = 1.31%, VSS 0.25% + 1.18% = 1.43%; recovered pair 1.30% and
       1.42% (2.5% allowed)
   * - hand-off views
     - built from the recovered databases: ``build/handoff/MANIFEST.tsv``, 24 files, commit
       5be5672, tree clean

After the call, ``make vt-report`` on the same databases wrote the Vt and leakage tables of
``doc/recovery.rst``; apart from their commit line they equal release-1's. The layout pictures
in ``runs/pictures`` were drawn again from this run's GDS (``make runs/pictures/gtr_tile.png
runs/pictures/gtr_top.png`` with the GDS held by ``-o``) and are the committed files unchanged.

The top's mutants, alone
------------------------

After the call, the top's mutants check ran alone on this run's databases, nothing else on the
machine (``/usr/bin/time`` for the peak):

- ``signoff run signoff/gtr_top.toml -j 2 --only mutants``: 1,231 s. The first step of the
  survivor analysis proved top 6, 90, 93 and 100 equivalent; the kernel's OOM killer stopped the
  second step's yosys at 24 GB with another proof beside it (``yosys exited with -9``), leaving
  top 99.
- ``signoff run signoff/gtr_top.toml -j 1 --only mutants``: 4,133 s, peak 26 GB. The analysis
  ran to its end, with no note of a stopped step::

      PASS  mutants      2 of 2 items passed, 4130 s
      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
      95 % (at least 70), 19 of 20 caught (4 others proved equivalent)
      note: survivor 99 (control): rtl/gtr_tile_filter.sv:128: gen_tile[6].u_tile.pins.reset_n stuck at 1 ...

  Top 99 is the survivor that ``make formal`` proves under the reset rule. Each of these runs
  gives SIGNOFF PARTIAL, as ``--only`` does, and neither is a verdict.
