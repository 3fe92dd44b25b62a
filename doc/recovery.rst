Halling-GTR Vt recovery
=======================

Both levels close with most of their cells at LVT (91.2% in the tile, 75.0% at the top in
release 1.2, sign-off run r12-signoff). The specification asks for at least 32% RVT cells at each level after a leakage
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

Tile Vt recovery of release 1.2 (sign-off run r12-signoff). The recovery took 12 rounds, 11 of
about 400 cells and one of 45, and swapped 4,430 cells. Fifteen single cells failed and stayed at
LVT::

    round 4: 400 swapped, RVT 16.0%, setup SS 13.7 ps, hold FF 9.0 ps
    round 12: 45 swapped, RVT 33.0%, setup SS 12.1 ps, hold FF 9.0 ps
    swapped_cells 4430
    kept_at_lvt 15

The table is ``make vt-report`` on ``build/gtr_tile`` and ``build/gtr_tile/vt``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - logic cells
     - 16,666
     - 16,666
   * - SLVT cells
     - 399 (2.4%)
     - 399 (2.4%)
   * - LVT cells
     - 15,197 (91.2%)
     - 10,767 (64.6%)
   * - RVT cells
     - 1,070 (6.4%)
     - 5,500 (33.0%)
   * - leakage at TT
     - 0.0231 mW
     - 0.0176 mW (-23.6%)
   * - setup WNS at SS
     - +18.1 ps
     - +12.1 ps
   * - hold WNS at SS
     - +30.3 ps
     - +30.2 ps
   * - setup WNS at FF
     - +344.9 ps
     - +340.7 ps
   * - hold WNS at FF
     - +9.0 ps
     - +9.0 ps

Setup at SS gives up 6.0 ps and stays 7.1 ps above the floor, and hold does not move, as expected
for slower cells off the clock network.

Top
---

Top Vt recovery of release 1.2 (sign-off run r12-signoff). The recovery started from the top's
closed database (``build/gtr_top/eco2``), read the recovered tile's views, and swapped 2,575 cells
from LVT to RVT in four rounds; no cell failed::

    round 3: 800 swapped, RVT 32.4%, setup SS 14.4 ps, hold FF 5.2 ps
    round 4: 175 swapped, RVT 33.0%, setup SS 14.4 ps, hold FF 5.2 ps
    swapped_cells 2575
    kept_at_lvt 0

The table is ``make vt-report`` on that run's databases. Figures marked as estimates rest on the
typical-only SRAM model or on the tile's abstract views.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - logic cells (the 16 macros counted)
     - 29,934
     - 29,934
   * - SLVT cells
     - 167 (0.6%)
     - 167 (0.6%)
   * - LVT cells
     - 22,447 (75.0%)
     - 19,872 (66.4%)
   * - RVT cells
     - 7,304 (24.4%)
     - 9,879 (33.0%)
   * - leakage at TT, own cells
     - 0.0349 mW
     - 0.0322 mW (-7.8%)
   * - leakage at TT, eight tiles
     - 0.1846 mW
     - 0.1410 mW (-23.6%)
   * - leakage at TT, eight SRAMs (estimate)
     - 1.0312 mW
     - 1.0312 mW
   * - leakage at TT, total (estimate)
     - 1.2507 mW
     - 1.2044 mW (-3.7%)
   * - setup WNS at SS (estimate)
     - +23.4 ps
     - +14.4 ps
   * - hold WNS at SS (estimate)
     - +12.1 ps
     - +12.1 ps
   * - setup WNS at FF (estimate)
     - +201.4 ps
     - +201.4 ps
   * - hold WNS at FF (estimate)
     - +5.2 ps
     - +5.2 ps

The SRAMs' typical-only model gives 128.9 uW each at every corner, 82% of the total before, so
the whole top saves only 3.7% while its own cells save 7.8% and the tiles 23.6%. The tile's
views carry no leakage, so the tiles' row is eight times the leakage of the tile database behind
the views. The recovery at the top spends setup slack down to +14.4 ps at SS, above its floor of
5 ps; hold is unchanged. Sign-off of both recovered levels is in the run record
``runs/r12-signoff.rst``.
