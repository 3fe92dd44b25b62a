Release run release-1.1: a clean make signoff from a fresh clone, with the release bars
=====================================================================================

The run started at 01:42 UTC in a fresh clone of commit f49afa6 with an empty ``build/`` (a link
to an empty folder)::

    git clone <repository> && cd <clone>
    make -k -j 3 signoff FLOW_THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=4 CHECK_THREADS=4 \
      SIGNOFF_FLAGS=--release

``runs/signoff.csv`` at f49afa6 already held the record of all six configurations: release 1.0's
four from sign-off run signoff-run-2, ``gtr_tile_eco1`` from a9295ae and ``gtr_top_eco1`` from the
run with ``--record`` whose row f49afa6 commits, each made on databases that this call builds again. So each
of the call's six sign-off steps is a release run (``signoff run signoff/NAME.toml --release``),
which compares its figures with that record. No stage or sign-off step was run by hand or run again; ``make vt-report`` was run in the same
clone after the call, for the leakage below. The call ended at 05:34 with::

    own_floorplan_eco1: exit 2
    ...
    signoff: 1 runs failed

Sign-off verdicts
-----------------

From the call's own sign-off steps (``build/signoff/NAME.log``), each with ``--release``::

    SIGNOFF PASS gtr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gtr_tile_vt: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gtr_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gtr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS gtr_top_vt: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS gtr_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Each compared its figures with the record and passed (record: 19 or 20 items at each). The one
failed step of the call is the ECO tile's own floorplan check (utilization, below).

.. list-table:: Sign-off's figures of this call
   :header-rows: 1

   * - figure
     - tile
     - tile, Vt recovery
     - ECO tile
     - top (eco2)
     - top, Vt recovery
     - ECO top
   * - setup WNS at SS
     - +22.0 ps
     - +16.7 ps
     - +10.1 ps
     - +16.7 ps
     - +8.0 ps
     - +8.0 ps
   * - hold WNS at FF
     - +6.5 ps
     - +6.5 ps
     - +10.3 ps
     - +5.6 ps
     - +5.5 ps
     - +5.5 ps
   * - static IR drop, worse rail
     - 0.25%
     - 0.24%
     - 0.26%
     - 1.18%
     - 1.18%
     - 1.18%
   * - power at TT, workload
     - 8.91 mW
     - 8.77 mW
     - 8.96 mW
     - 144.5 mW
     - 143.3 mW
     - 144.9 mW
   * - mutants
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20 (5 proved equivalent)
     - 30 of 30, 19 of 20 (4 proved equivalent)
     - 30 of 30, 19 of 20 (4 proved equivalent)
     - 30 of 30, 19 of 20 (5 proved equivalent)
   * - DRC (sign-off)
     - 3 of 3
     - 3 of 3
     - 3 of 3
     - 3 of 3
     - 3 of 3
     - 3 of 3

The ECO, before and after
-------------------------

Release 1.0's recovered tile (``gtr_tile_vt``) against release 1.1's ECO tile
(``gtr_tile_eco1``), and release 1.0's recovered top against release 1.1's top, from this call's
sign-off reports, its own Vt check, and ``make vt-report`` on the same databases (with
``VT_TILE_BEFORE=build/gtr_tile/vt VT_TILE_AFTER=build/gtr_tile/eco1`` and the top's equivalents;
the report is written for a Vt recovery and serves any two databases):

.. list-table::
   :header-rows: 1

   * - figure
     - recovered tile (1.0)
     - ECO tile (1.1)
     - recovered top (1.0)
     - ECO top (1.1)
   * - cells added (sign-off frozen)
     - 
     - 1,090 (80 registers)
     - 
     - 0
   * - cells moved, removed, resized (sign-off frozen)
     - 
     - 0, 0, 72 (Vt in place)
     - 
     - 0, 0, 0
   * - nets rerouted (sign-off frozen)
     - 
     - 8,502 (every net; 1,318 with changed connections)
     - 
     - 0
   * - setup WNS at SS / FF, func (sign-off)
     - +16.7 / +328.6 ps
     - +10.1 / +326.4 ps
     - +8.0 / +273.6 ps
     - +8.0 / +273.6 ps
   * - hold WNS at SS / FF, func (sign-off)
     - +29.4 / +6.5 ps
     - +34.2 / +10.3 ps
     - +12.6 / +5.5 ps
     - +12.6 / +5.5 ps
   * - RVT share of cells (own Vt check)
     - 33.0%
     - 36.8%
     - 33.0%
     - 33.0%
   * - SLVT share of cells (own Vt check)
     - 0.5%
     - 0.8%
     - 1.4%
     - 1.4%
   * - leakage at TT (``make vt-report``)
     - 0.0137 mW
     - 0.0143 mW
     - 1.1735 mW (est.; eight tiles 0.1095)
     - 1.1783 mW (est.; eight tiles 0.1143)

The top's leakage rests on the typical-only SRAM model (1.0312 mW of it) and counts the tiles at
eight times the tile database behind their views, since the views carry no leakage.

Own checks
----------

.. list-table:: From ``build/signoff/own_*.log``
   :header-rows: 1

   * - check
     - result
   * - four-state run
     - FOURSTATE PASS
   * - floorplan and scan targets, release 1.0's final databases
     - PASS: tile utilization 65.7% of 3,622 um2, 4 and 9 chains
   * - floorplan and scan targets, ECO pair
     - FAIL (exit 2), a listed miss: tile utilization 69.3% (60 to 68%), its 10 other items pass;
       the top's 14 of 14 pass
   * - flat timing and clock levels, base pair
     - PASS: func setup +16.7 ps (SS), hold +5.6 ps (FF); shift met
   * - flat timing and clock levels, recovered pair
     - PASS: func setup +8.0 ps (SS), hold +5.5 ps (FF); shift met
   * - flat timing and clock levels, ECO pair
     - PASS: func setup +8.0 ps (SS), +242.3 ps (FF); hold +12.6 ps (SS), +5.5 ps (FF); shift
       setup +753.5 ps, hold +6.1 ps (FF); every tile copy within 47 ps of the top's mean
   * - scan shift, release 1.0
     - PASS: tile 4 chains of 613 to 615 flops (2,458); top 9 chains of 79 to 3,333 (25,001)
   * - scan shift, ECO pair
     - PASS: tile 4 chains of 615 to 679 flops (2,538); top 9 chains of 79 to 3,413 (25,641: release
       1.0's 25,001 and the 640 new ones of the eight tiles)
   * - Vt mix, all six databases
     - PASS: ECO tile SLVT 0.8%, RVT 36.8%; ECO top SLVT 1.4%, RVT 33.0%
   * - IR sum, base / recovered / ECO pair, worse rail
     - PASS: 1.43% / 1.42% / 1.43% (within 2.5%)
   * - hand-off views
     - built for release 1.0 (``build/handoff``) and release 1.1 (``build/handoff_eco1``), 24
       files each, manifest at f49afa6 with a clean tree

Reproduction
------------

The thread counts are those of sign-off run signoff-run-2 and of the ECO's runs. The final
netlists and DEF files of the recovered tile, the recovered top, the ECO tile and the ECO top are
byte for byte those of the databases behind the record (``cmp``: release 1.0's from
signoff-run-2, the ECO's from run eco1-clean), as is the top's netlist after its second timing
round, and the ECO tile's views; every figure that sign-off records is the same, since each
release step compared them with the record and passed it. The ``.odb`` files differ in bytes
while their DEF files are equal; what differs inside them was not read.

Stage times
-----------

.. list-table:: Seconds, from the stage logs
   :header-rows: 1

   * - stage
     - tile
     - top
   * - synthesis
     - 13
     - 13
   * - global placement, placement
     - 51
     - 90 (placement)
   * - clock tree
     - 41
     - 201
   * - global route
     - 186
     - 587
   * - detailed route
     - 518
     - 2,300
   * - final stage and GDS
     - 34
     - 58 (the base top has no GDS)
   * - first timing round, final
     - 
     - 1,972, 59
   * - second timing round, final
     - 
     - 1,710, 63
   * - Vt recovery, final, GDS
     - 135, 33, 3
     - 230, 66, 8
   * - release 1.1: patched copy's synthesis, patch synthesis
     - 13, 2
     - 
   * - release 1.1: ECO (place, route), timing step, final, GDS
     - 796, 89, 35, 4
     - final with the ECO tile's views 63, GDS 10

The flow ended at 04:01 (2 h 19 min), when the top's first sign-off step started.

Misses and notes
----------------

- The ECO routes every net of the tile again (8,502 nets) where 1,318 changed: a detailed route
  of the changed nets alone stopped on a pin without an access point, and with the nets
  concerned routed again too it left 651 router violations (``runs/eco1-tile.rst``). It is the
  pending row ``eco1_reroute``.
- The ECO tile's utilization is 69.3% of its core, above the 60 to 68% target, since the ECO adds
  1,090 cells in the frozen outline. It is the pending row ``floorplan_eco1``, and the call's only
  failed step.
- Sign-off's own analysis of the top's mutant survivors (whether a survivor changes no output)
  was stopped for memory at each top beside the call's other steps (``yosys exited with -9``)
  after its first step had proved four (five at the ECO top) equivalent; the survivor left at each top is release
  1.0's top 99 (in the ECO top's numbering 100), the reset mutant of the unchanged filter that
  ``make formal`` proves equivalent. The bars passed without it.
- Every figure that involves the SRAM rests on the platform's typical-only model, and the tops
  are timed with the tile's Liberty views (the flat check reads both netlists).
