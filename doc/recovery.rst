Halling-GTR Vt recovery
=======================

Both levels close with most of their cells at LVT (93.5% in the tile, 77.6% at the top in release
run release-1). The specification asks for at least 32% RVT cells at each level after a leakage
recovery, at most 35% SLVT, no setup or hold violation, and the leakage at TT before and after.
The recovery is an ECO on the closed database of each level (``build/gtr_tile`` for the tile,
``build/gtr_top/eco2`` for the top after its two timing rounds), run by ``make tile-vt`` and
``make top-vt`` with ``flow/scripts/vt_recovery.tcl`` and the settings in each level's
``flow/<level>/eco.tcl``. It only moves cells from LVT to their RVT twins. The twin has the same
footprint and pins, so placement and routing stay as they are. The final stage then extracts the
parasitics again and writes the database, SPEF and GDS under ``build/<level>/vt``, and the
recovered top holds the recovered tile and is timed with its views (``make tile-vt-views``).

Sign-off treats the result like the base design, with ``signoff/gtr_tile_vt.toml`` and
``signoff/gtr_top_vt.toml``. Their ``[frozen]`` tables compare it with the closed database and
keep the ports, logic, clock tree, placement, pins, pin order and outline.

Choosing the swaps
------------------

The script loads the closed database with the SS, FF and TT libraries, the extracted SPEF of each
corner and the flow's own SDC (``constraints/<level>/flow.sdc``, in which ``scan_en`` is free
under a ten-cycle multicycle path). Cells are counted as every instance except fill, taps and
decaps, so at the top the eight tiles and eight SRAMs are among the cells that the shares divide
by. The target is 33% RVT at both levels, one point above the specification's limit.

A candidate is an LVT cell whose outputs all have at least 60 ps of setup slack. The candidates
are ranked by that slack, most first, and each round takes the first 400 (tile) or 800 (top), or
fewer where fewer are still needed to reach the target. A round swaps its batch at once and times
the design again. Slacks are read again at the start of every round, so a later round sees what
the earlier swaps have spent.

A batch is kept when the worst setup slack at SS and at FF stays at or above the smaller of its
value before the recovery and the setup floor (5 ps), and the worst hold slack at both corners
stays at or above the smaller of its starting value and the hold floor. The hold floor is 10 ps
in the tile, which keeps the margin that flat timing across the hierarchy needs, and 5 ps at the
top. A swap can therefore spend slack down to a floor, but can never make a figure that started
below it worse. A batch that fails is undone and tried again in halves, and so on down to single
cells. A single cell that fails stays at LVT and is not tried again. The script stops when the
target is reached or no candidate is left, and after a round that swaps nothing once the
candidates left are no more than the cells kept at LVT. It fails without writing a database if
the share is still under the target.

Some cells are never candidates:

- SLVT and RVT cells, since only an LVT cell is matched by name.
- Cells on the clock network, that is every cell with an output that the timer marks as a clock
  (tree buffers, clock gates, the tiles' and SRAMs' own clock buffers at the top). A slower cell
  there moves insertion delay and skew, which the tree was built and repaired for, and the
  ``[frozen]`` table keeps the clock tree.
- Clock-gating cells (``ICG*``), by name as well. The flow never picks them itself (they are on
  its don't-use list and come only from the clock-gate wrapper), and each sits at the root of a
  gated branch, where a slower gate would move the clock of every register behind it.
- Tie cells (``TIE*``). They have no timing arc, so their slack is unbounded and would rank them
  first without saying anything about them.
- Macros and physical cells, which have no Vt choice.

Reading the figures
-------------------

``make vt-report`` writes a table of each level before and after the recovery, in
``build/report/vt/<level>.rst`` with a JSON file of the same figures beside it. It runs
``flow/scripts/vt_report.tcl`` in OpenROAD on each database and formats the result with
``flow/scripts/vt_report.py``. The database folders are make variables (``VT_TILE_BEFORE``,
``VT_TILE_AFTER``, ``VT_TOP_BEFORE``, ``VT_TOP_AFTER``, and ``VT_TOP_TILE_BEFORE`` and
``VT_TOP_TILE_AFTER`` for the tile inside each top), and ``VT_REPORT_LEVELS`` picks the levels.

The report counts cells as the recovery does. It times the design with the SPEF of each corner
and the sign-off functional-mode SDC (``constraints/<level>/func.sdc``, ``scan_en`` held at 0)
rather than the flow SDC, the mode that sign-off judges. Sign-off extracts its own parasitics,
so its slacks can still differ from these by a few picoseconds. Leakage is
``report_power`` at the TT corner without an activity file. Every input then toggles 0.1 times
per period of the fastest clock with a duty of 0.5, and the activity is propagated through the
logic. Leakage depends on it only through the state-dependent tables of the cells, so the flow
SDC and the functional one differ by about 0.3% in the tile.

At the top the leakage is split into the own cells, the eight tiles and the eight SRAMs. The
tile's Liberty views carry no leakage, so ``report_power`` gives the tiles nothing, and the tiles'
row is eight times the leakage of the tile database behind the views. The SRAM model
(``fakeram_256x64``) is typical-only and gives 128.9 uW per macro at every corner, which is most
of the top's total. Figures that rest on it or on the tile's abstract views are marked as
estimates. The report fails on a missing database, SPEF or view, on a driver without parasitics,
on a power report it cannot read, and when a stage stamp shows that the before and after
databases, or a top and the tile views it is timed with, come from different builds.

Tile
----

Tile Vt recovery, release run release-1 (commit f41fe11). The recovery took 11 rounds, 10 of
about 400 cells and one of 308, and swapped 4,305 cells. Three single cells failed and stayed at LVT::

    round 4: 399 swapped, RVT 16.0%, setup SS 16.7 ps, hold FF 6.5 ps
    round 11: 308 swapped, RVT 33.0%, setup SS 16.7 ps, hold FF 6.5 ps
    swapped_cells 4305
    kept_at_lvt 3

The table is ``make vt-report`` on ``build/gtr_tile`` and ``build/gtr_tile/vt``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - logic cells
     - 15,949
     - 15,949
   * - SLVT cells
     - 83 (0.5%)
     - 83 (0.5%)
   * - LVT cells
     - 14,907 (93.5%)
     - 10,602 (66.5%)
   * - RVT cells
     - 959 (6.0%)
     - 5,264 (33.0%)
   * - leakage at TT
     - 0.0189 mW
     - 0.0137 mW (-27.6%)
   * - setup WNS at SS
     - +22.0 ps
     - +16.7 ps
   * - hold WNS at SS
     - +29.4 ps
     - +29.4 ps
   * - setup WNS at FF
     - +331.4 ps
     - +327.2 ps
   * - hold WNS at FF
     - +6.5 ps
     - +6.5 ps

Setup at SS gives up 5.4 ps and stays 11.7 ps above the floor, and hold does not move, as expected
for slower cells off the clock network. The flops account for much of the saving, with the
sequential group's leakage falling from 7.0 to 3.4 uW in the recovery's own log. The recovery's
summary, timed with the flow SDC, gives 0.0136 mW after.

Top
---

Top Vt recovery, release run release-1 (a clean ``make signoff`` from a fresh clone of commit
f41fe11). The recovery started from the top's closed database (``build/gtr_top/eco2``), read the
recovered tile's views, and swapped 3,462 cells from LVT to RVT in six rounds; nine single cells
failed and stayed at LVT::

    round 5: 269 swapped, RVT 33.0%, setup SS 8.0 ps, hold FF 5.5 ps
    round 6: 1 swapped, RVT 33.0%, setup SS 8.0 ps, hold FF 5.5 ps
    swapped_cells 3462
    kept_at_lvt 9

The table is ``make vt-report`` on that run's databases. Figures marked as estimates rest on the
typical-only SRAM model or on the tile's abstract views.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - logic cells (the 16 macros counted)
     - 28,728
     - 28,728
   * - SLVT cells
     - 400 (1.4%)
     - 400 (1.4%)
   * - LVT cells
     - 22,293 (77.6%)
     - 18,831 (65.5%)
   * - RVT cells
     - 6,019 (21.0%)
     - 9,481 (33.0%)
   * - leakage at TT, own cells
     - 0.0374 mW
     - 0.0328 mW (-12.4%)
   * - leakage at TT, eight tiles
     - 0.1512 mW
     - 0.1095 mW (-27.6%)
   * - leakage at TT, eight SRAMs (estimate)
     - 1.0312 mW
     - 1.0312 mW
   * - leakage at TT, total (estimate)
     - 1.2198 mW
     - 1.1735 mW (-3.8%)
   * - setup WNS at SS (estimate)
     - +16.7 ps
     - +8.1 ps
   * - hold WNS at SS (estimate)
     - +12.6 ps
     - +12.6 ps
   * - setup WNS at FF (estimate)
     - +241.2 ps
     - +241.2 ps
   * - hold WNS at FF (estimate)
     - +5.6 ps
     - +5.5 ps

The SRAMs' typical-only model gives 128.9 uW each at every corner, 85% of the total before, so
the whole top saves only 3.8% while its own cells save 12.4% and the tiles 27.6%. The tile's
views carry no leakage, so the tiles' row is eight times the leakage of the tile database behind
the views. The recovery at the top spends setup slack down to +8.1 ps at SS, above its floor of
5 ps; hold is unchanged within 0.1 ps. Sign-off of the recovered top is in the release record
``runs/release-1.rst``.
