Release 1.1 tile ECO: the functional ECO on the recovered tile
===============================================================

The ECO's script (``flow/scripts/eco_function.tcl``) starts from the recovered tile
(``build/gtr_tile/vt/6_final.odb`` with its SPEF, the database of sign-off run signoff-run-2)
and the patch logic ``eco/gtr_tile_eco1_patch.sv``, synthesized alone to RVT cells by
``flow/scripts/eco_function_synth.tcl``. The synthesized tile has no weight-zero net, so the
patch sits between the old next-state nets of the registers it changes and their D pins: the
weight registers, the weight-zero status, the coast state machine's state, count and mode
registers, and the head of the residual ring (56 D pins). Its own 80 registers are the
indicator's rings, the band floor and the loop's move flags.

Figures of the rounds so far, from the script's reports (``build/gtr_tile/eco1/reports``), all
at 8 threads on the same start:

.. list-table::
   :header-rows: 1

   * - step
     - SS setup / hold (ps)
     - FF setup / hold (ps)
     - note
   * - start (recovered tile)
     - +16.7 / +29.4
     - +327.2 / +6.5
     - the flow's estimate on the start's SPEF
   * - placed, before repair
     - -353.4 / -2.7
     - +315.8 / -3.8
     - new cells at the centre of their nets' existing cells, then legalized
   * - placed, after the patch's repair
     - +7.6 / -2.7
     - +328.3 / -3.8
     - only new cells sized and buffered
   * - routed, first rounds
     - -102.4 / -5.1
     - +326.8 / -10.4
     - the patch as one dense block
   * - routed, patch spread by global placement
     - -18.3 / -3.2
     - +330.3 / -9.0
     - every existing cell fixed, 20% overflow
   * - routed and repaired on extracted parasitics (scratch)
     - +10.7 / -3.2
     - +330.5 / -9.0
     - 28 cells to a faster Vt for setup, 3 to a slower one for hold; hold buffers not yet placed
   * - routed, hold held by the flow's margin
     - -18.3 / +33.6
     - +328.7 / +7.0
     - the worst path runs from the average register through the threshold compare into the
       patch's multiplexer at the coast count register (``loop.count_ring[3][0]_reg``)

The last round added 1,215 cells, removed 5,374 fill cells, moved no existing cell and changed
1,327 nets. The worst path at SS::

    Startpoint: reliability.average_p9[9]_reg
    Endpoint: loop.count_ring[3][0]_reg
     114.1  358.3 ^ reliability.average_p9[9]_reg/QN (SDFHx1_ASAP7_75t_L)
      35.1  393.4 v _23624_/Y (INVx1_ASAP7_75t_L)
      ...
      70.8  841.5 v _23829_/Y (AO21x1_ASAP7_75t_L)

It is the coast state machine's path through the weight-zero compare, which had about 17 ps of
slack in release 1.0 and now also crosses the patch's multiplexer.

Problems met and what was done:

- An incremental detailed route of the changed nets stopped in its third iteration
  (DRT-1231, three times, on untouched flops near the patch), because its rip-up reaches D, SE
  and SI pins whose M2 shapes meet the existing wires away from the router's access points. The
  script now routes every net again from its guide, and only the changed nets get new guides. So
  the ECO does not yet meet the aim of rerouting the changed nets alone.
- Fill cells that a new cell overlaps are replaced by fill of their own flavour in the free
  sites that remain, since the placer's fill ignores fill already placed; the detailed placement
  check failed (DPL-0033) until this was done.
- Timing repair on the routed database failed while the resizer estimated from global routes
  that the detailed route no longer matched (RSZ-0074, EST-0104), so setup repair swaps Vt and
  sizes without adding buffers there.

A later round reached setup and hold at both corners on the flow's estimate (script report
``eco1_timing.summary``: setup +10.1 ps at SS and +328.8 ps at FF, hold +33.6 ps at SS and +9.9 ps
at FF, 26 cells to a faster Vt for setup and 1 to a slower one for hold), and its database went
through the final stage, the GDS and the views (20:34 UTC).

First sign-off of the ECO pair
------------------------------

``signoff run signoff/gtr_tile_eco1.toml -j 6`` and ``signoff run signoff/gtr_top_eco1.toml -j 4``
were started on that database at commit f1d66a4. The run is not a clean one: the ECO's database
was written again at 20:49 (a further round) while the checks read it, and a ``make
check-views CHECK_RECOVERY=eco1`` call, whose rules found no input stamp for the ECO, started the
ECO script again until it was stopped by hand. The findings below were made on the 20:34
database and are real faults of it; the verdict of the run is no verdict of either database.

``gtr_tile_eco1``: SIGNOFF FAIL, 17 checks passed, among them placement, grid, routing, drc, lvs,
electrical, slack (setup +10.1 ps, hold +8.5 ps), clocks, sdc, bench, coverage and mutants::

    FAIL  parasitics   0 of 3 items passed
            fail SS: 107 of 17295 loaded nets have no or partial parasitics (unrouted or open?): eco1_input_reset, eco1_input_level_n_0, ...
    FAIL  constrained  15 of 19 items passed
            fail endpoints/func: 16 endpoints are unconstrained: reliability.band_floor[0]_reg/D, ...
            fail loops/func: 115 arcs, at which the timer cuts a loop, have no set_disable_timing: eco1_1021/A to eco1_1021/Y, ...
    ERROR rtl          yosys exited with 1: final.v:66333: ERROR: Cannot add cell `\eco1_input_average_p9_n_0' because a signal with the same name was already created

The same netlist error stops structure, crossings, gatesim, power, ir and frozen; equiv and size
were not judged because the patched copy had been made again without its synthesis
(``make eco1-synth`` restores it); record has no row yet. Three faults of the ECO's script follow:
the patch's input buffers are named like nets, some of the patch's input nets are left open or
partly routed, and the inserted patch holds combinational loops (the band floor's register
inputs are cut from every timed path). Each is a ``signoff/pending`` row.

``gtr_top_eco1``: SIGNOFF FAIL, 28 checks passed (among them slack, ir, equiv, lvs, drc, macros,
clocks, bench, coverage and mutants; the top's own timing is that of release 1.0's recovered top,
setup +8.0 ps, hold +5.5 ps, with the ECO tile's views). Three fail: frozen stops with
``frozen.start is the final layout itself`` (the top's database is release 1.0's recovered top,
unchanged, which sign-off does not take as a start), levels because the tile's report says
FAIL, and record. The mutants' survivor analysis ran out of memory again beside the other
checks (``yosys exited with -9``); the bars passed without it.

The own floorplan check on the ECO tile fails its utilization target (69.6% of the core, 60 to
68% allowed), the Vt mix passes at both levels (tile SLVT 1.2%, RVT 37.2%; top SLVT 1.4%, RVT
33.0%), and the top's floorplan check passes. Flat timing, clock levels, the scan shift and the
IR sum on the ECO pair were not run.

Not done yet: a database without those faults, the rules of ``flow/eco1.mk`` building it from
committed files (they name only the first of the ECO's two scripts), and a clean sign-off of
both ECO configurations.

The fixed ECO and its sign-off
------------------------------

Commit 8ccea67 fixes the three faults: the patch's input buffers no longer feed themselves
(a Yosys SAT proof of the 136 patched and new next-state functions against the resynthesized
netlist found that loop), they are named apart from their nets, and the square ``L * L`` is summed
from its partial products (16 to 12 cells deep). Hold is repaired before the route; after it a
second session (``flow/scripts/eco_function_timing.tcl``) only swaps Vt in place: 30 cells faster
for setup, 3 slower for hold, 409 SLVT cells back to RVT or LVT where slack allows. Buffering on
the routed database fails (RSZ-0074) and the resizer's own Vt swap crashes, so the session swaps
with ``replace_cell``; extraction drops the router's patches from the open database, so no
database is written after it in the same session.

``signoff run signoff/gtr_tile_eco1.toml -j 10`` on that database (built by the ECO's scripts by
hand in the order of ``flow/eco1.mk``; ``make`` has not yet built it from a clean folder) passed
every check whose pending row described the earlier database, so those rows were removed. The
run with ``--record`` that followed, on the same database, ended::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gtr_tile_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

``--release`` was not run. Figures:

.. list-table::
   :header-rows: 1

   * - figure
     - recovered tile (release 1.0)
     - ECO tile
   * - logic cells
     - 15,949
     - 17,039 (1,090 added: 959 patch cells with 80 scan registers, 121 input buffers, 5 setup and
       5 hold buffers)
   * - cells moved, removed, resized (sign-off frozen)
     - 
     - 0, 0, 72 (existing cells to another Vt, same footprint); 4,890 fill cells give way
   * - nets rerouted (sign-off frozen)
     - 
     - 8,502 (1,318 with changed connections)
   * - setup, SS / FF, func (sign-off)
     - +16.7 / +328.6 ps
     - +10.1 / +326.4 ps
   * - hold, SS / FF (sign-off)
     - +29.4 / +6.5 ps
     - +34.2 / +10.3 ps
   * - RVT / LVT / SLVT of logic cells
     - 33.0 / 66.5 / 0.5%
     - 36.8 / 62.4 / 0.8%
   * - leakage at TT (``vt_report``)
     - 0.0137 mW
     - 0.0143 mW
   * - equivalence with the resynthesized patched RTL
     - 
     - 2,538 of 2,538 registers' next states proved

Every wire of the tile is routed again (8,502 nets rerouted): an incremental detailed route of
the changed nets alone stopped on untouched flops near the patch (``DRT-1231 Pin
loop.count_ring[3][3]_reg/SI does not have access point``), so the script routes every net
again from its kept guide. The aim of rerouting the changed nets alone is missed; sign-off's
frozen table does not keep layers, so frozen passes. More than 6 ps of the 10.1 ps setup margin
at SS rests on the Vt swaps after the route. The own floorplan check fails its utilization target
(69.3%, 60 to 68% allowed), a pending row.

Rerouting the changed nets alone: the attempts
----------------------------------------------

A variant of the route step was run by hand at 8 threads on the same start and patch, with the
rest of ``flow/scripts/eco_function.tcl`` unchanged. It took the wires of the 1,318 changed nets
away and ran the detailed route in rounds; after each round that stopped or ended with
violations it took away the wires of the nets concerned and routed again:

.. list-table::
   :header-rows: 1

   * - round
     - nets without wires
     - result
   * - 1
     - the 1,318 changed nets
     - stopped in the third iteration, 9 minutes in: ``DRT-1231 Pin loop.count_ring\[3\]\[3\]_reg/SI
       does not have access point`` (an untouched scan flop beside the patch; its SI net
       ``_00623_`` is not a changed net)
   * - 2
     - and ``_00623_`` (1,319)
     - ran all 64 iterations: 2,884 violations after the first, 651 from the sixth to the last
       (239 shorts, 229 metal spacing, 141 end-of-line keep-out, 30 end-of-line spacing, 12
       others)
   * - 3
     - and the 232 signal nets named in those 651 violations (1,551)
     - 1,569 violations after the first iteration, the same 651 from the sixth to the last

Where the 651 lie (cells under each violation's centre, on the placed database): 134 shorts on
M2 in existing RVT scan flops, 147 spacing violations on M1 and M2 in the clock trees' BUFx12
buffers (their root nets against the rails) and 30 in the clock gates, and most of the rest on
M2 in new cells. The clock buffers' nets were routed again in round 3 and met the rails at the
same places, so the cause is not the nets' own old wires; the full route of every net from the
same guides is clean, and the cause was not found. A detailed-route check
(``drt::check_drc``) of release 1.0's tile and of the recovered tile as they stand gives the same
137 violations for both (95 end-of-line keep-out, 22 metal spacing, 13 corner spacing, 6
end-of-line spacing, 1 minimum width), none of them on those clock nets, where the router's own
report of the original route had none; sign-off's drc passes on all of them. The variant is not
kept: the ECO routes every net again, and the miss is a ``signoff/pending`` row.

The ECO built by make from a clean folder
-----------------------------------------

A fresh clone of a9295ae, whose ``build/`` held release 1.0's databases (copied, every file
stamped with one time, so that no stage of release 1.0 ran again) and nothing of the ECO, ran
``make top-eco1 tile-eco1 FLOW_THREADS=4 ROUTE_THREADS=8``: the patched copy and its cases, the
patched tile's synthesis, the patch's synthesis, the ECO (865 s), its timing step (79 s), the
final stage, the three views, the top's final stage and both GDS files. The tile's databases
after the route, after the timing step and after the final stage, its netlist and its views, and
the top's database, are byte for byte those that the scripts had built by hand and that sign-off
passed (``gtr_tile_eco1`` with ``--record``). The tile's GDS differs from the hand-built one in
1,200 bytes of time stamps; KLayout's layout comparison (``LayoutDiff``) finds no difference in
its content. The top's GDS of the hand-built set held the earlier ECO tile and was not compared.

Sign-off of the ECO pair on this database
-----------------------------------------

On the databases above (run eco1-clean's, equal to eco1-tile-1's), at 4 jobs each:

- ``gtr_tile_eco1`` at a9295ae's configuration: SIGNOFF PASS, 29 checks (the record compared,
  19 of 19 items); with ``--release`` at f49afa6, SIGNOFF PASS, 29 checks.
- ``gtr_top_eco1`` with ``--record``, with frozen's start changed to the recovered top's DEF:
  28 passed, and frozen, levels and record failed only with "nothing fails under the pending
  row", since the three rows of the earlier run were still listed (frozen 9 of 9 items, levels
  1 of 1, 18 figures written). With the rows removed, ``--release`` at f49afa6: SIGNOFF PASS,
  31 checks (record 20 of 20 items). Its frozen figures are all zero: no cell added, removed,
  resized or moved, no net rerouted. Setup +8.0 ps at SS and hold +5.5 ps at FF, as release 1.0's
  recovered top, timed with the ECO tile's views. Sign-off's own analysis of the mutant
  survivors stopped for memory again (``yosys exited with -9``) beside a flow run; one survivor
  was left (top 100, which is release 1.0's top 99 in the unchanged filter), 19 of 20.
- ``gtr_tile`` with ``--release`` at f49afa6 on release 1.0's tile: SIGNOFF PASS, 28 checks.

Frozen's start of ``gtr_top_eco1``: the ECO top's database is written by the final stage from
the recovered top, and since nothing of the top's own changes, it is equal to the recovered top's
database byte for byte. Sign-off refuses such a start (``frozen.start is the final layout
itself``), and read as a mistake of configuration that is what it should do. The start is now
the recovered top's DEF, written by the same final stage as its database; from it frozen compares
every kept item (ports, netlist, logic, clock tree, placement, base layers, pins, pin order,
outline) with the ECO top's database.

The project's own checks on the ECO pair (``make own-floorplan_eco1 own-scan_eco1 own-flat_eco1
own-vt``, and ``checks/ir_sum.py`` on the two sign-off reports):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both netlists, extracted parasitics
     - PASS: func setup +8.0 ps (SS), +242.3 ps (FF); hold +12.6 ps (SS), +5.5 ps (FF); shift
       setup +753.5 / +854.0 ps, hold +19.9 / +6.1 ps
   * - clock levels
     - PASS: the tile copies' means 18.3 to 23.9 ps after the top registers' mean at SS, 1.6 to
       5.3 ps before it at FF, within 47 ps
   * - IR sum
     - PASS: VDD 0.26% + 1.07% = 1.34%, VSS 0.25% + 1.18% = 1.43%, within 2.5%
   * - Vt mix
     - PASS: tile SLVT 0.8%, RVT 36.8% (17,034 cells); top SLVT 1.4%, RVT 33.0%
   * - scan shift through every chain
     - PASS: tile 4 chains of 615 to 679 flops (2,538 scan flops); top 9 chains of 79 to 3,413
       flops (25,641 scan flops: release 1.0's 25,001 and the 640 new ones of the eight tiles),
       each loaded, captured and unloaded at scan_out
   * - floorplan and scan targets
     - tile FAIL on utilization alone (69.3%, 60 to 68%), 10 other items pass, among them 4
       chains; top 14 of 14 pass, 9 chains. The step used to stop after the tile's failure and
       now runs both levels.
