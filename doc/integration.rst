Halling-GTR integration notes
=============================

``gtr_top`` goes on the chip as one hard block of 180.522 x 283.230 um. It holds eight copies
of the hardened tile ``gtr_tile`` (61.236 x 61.290 um) in two columns of four, with the eight
SRAMs and the top's own logic in the spine between the columns. Both outlines were fixed at RTL
freeze. The ports and registers are specified in the interface description and the function in
the specification. These notes give what the chip needs to place, power and time the block.

Outline and pins
----------------

The block routes its signals on M1 to M7, and M8 and M9 carry its power grid. Its LEF blocks
M1 to M7 over the whole outline apart from a window at each group of pins, and on M8 and M9 it
blocks only the block's own straps. Signal pins are 24 nm wide and reach 240 nm in from the
edge, on the 48 nm track grid. The north edge has no pins.

Sample and detector pins stand at the four passages below the tile rows, which are the south
strip and the three channels between tiles. Passage ``r`` carries the streams of the west tile
``r`` and the east tile ``r + 4``, and its centre lies at y = 5.00, 75.29, 144.58 and 213.87 um
for r = 0 to 3. Within a group the pins follow the dictionary order of their names, from south
to north on the west and east edges and from west to east on the south edge. For example, the
west group of passage 1 runs from ``smp1_data[0]`` through ``smp1_data[12]`` and ``smp1_valid``
to ``smp5_data[0]`` through ``smp5_valid``. The LEF gives the exact position of every pin.

.. list-table:: ``gtr_top`` pins
   :header-rows: 1

   * - interface
     - ports
     - edge
     - layer
     - position (um)
   * - sample streams
     - ``smp<r>_*`` and ``smp<r+4>_*`` at passage ``r``
     - west
     - M4
     - y within 1.5 of the passage centre
   * - detector streams
     - ``det<r>_*`` and ``det<r+4>_*`` at passage ``r``
     - east
     - M4
     - y within 6.5 of the passage centre (from y = 0.5 at passage 0)
   * - register port
     - ``cfg_*``, ``cfg_clk`` among them
     - south
     - M5
     - x = 81.26 to 89.26
   * - core clock and reset
     - ``clk``, ``rst_n``
     - south
     - M5
     - x = 90.00 and 90.48
   * - scan
     - ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - south
     - M5
     - x = 91.26 to 93.26
   * - supplies
     - ``VDD``, ``VSS``
     - over the block
     - M9
     - every M9 strap (see Power)

The tile has all its pins on its east edge on M4, and the east column of the top mirrors it so
that every tile faces the spine. Tile pins are needed only to place the tile in another top.

.. list-table:: ``gtr_tile`` pins, east edge, M4
   :header-rows: 1

   * - group
     - position (um)
   * - ``smp_*``
     - y = 4.90 to 12.26
   * - ``ipo_*``
     - y = 12.26 to 20.23
   * - ``scan_*``
     - y = 22.06 to 26.97
   * - ``clk``, ``rst_n``
     - y = 28.81 to 30.03
   * - ``err_*``
     - y = 31.87 to 40.45
   * - ``frq_*``
     - y = 40.45 to 47.19
   * - ``set_*``, ``sts_*``
     - y = 48.42 to 59.45
   * - ``VDD``, ``VSS``
     - M6 straps across the tile

Clocks
------

The two clocks have no phase relation. They meet only in the register port, whose request and
acknowledge cross through two-flop synchronizers while address, write data and read data stay
in their registers, so the chip needs no timing relation between them. Uncertainty is 28 ps for
setup and 8 ps for hold, with 5% on-chip variation.

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - insertion delay at SS
   * - ``clk``
     - 941 ps
     - 10 ns
     - 491 ps mean at the top's registers, 494 ps at the tiles' registers, of which 194.4 ps
       inside the tile
   * - ``cfg_clk``
     - 8 ns
     - 10 ns
     - not recorded

The SS figures come from run top-route-2, measured after the clock tree was built, and the
tile's own 194.4 ps from the tile's SS view in run top-route-1. They are not figures of the
final database. The run records give no insertion delay at FF and none for ``cfg_clk``. The
Liberty views of the hand-off carry the insertion delay of both clocks at each corner, as the
minimum and maximum clock-tree path of the clock pin, and the chip should take it from there.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's registers, not from the clock
port. The mode SDC takes as reference (``-reference_pin``) the register whose clock arrives
nearest that mean at SS and FF. The constraints drive every input with ``BUFx4_ASAP7_75t_R``
and load every output with 4 fF.

.. list-table:: Functional mode (ps)
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min
     - output delay, max and min
   * - ``smp<i>_valid``, ``smp<i>_data``
     - ``clk``
     - 425, 0
     - 
   * - ``det<i>_ready``
     - ``clk``
     - 470, 0
     - 
   * - ``det<i>_valid``, ``det<i>_data``
     - ``clk``
     - 
     - 470, 0
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_rst_n``
     - ``cfg_clk``
     - 4000, 0
     - 
   * - ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - 
     - 4000, 0
   * - ``rst_n``, ``scan_en``, ``scan_in[7:0]``
     - ``clk``
     - 470.5, 0
     - 
   * - ``scan_out[7:0]``
     - ``clk``
     - 
     - 470.5, 0
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``cfg_clk``
     - 4000, 0
     - 4000, 0

In shift mode every port has half the 10 ns period on each side. As an example, with the mean
arrival of 491 ps at SS from top-route-2, a sample must reach its pin within 425 ps after the
clock edge reaches the registers, about 916 ps after the edge at ``clk``, and must not change
before the edge reaches them. ``rst_n`` and ``cfg_rst_n`` enter two-flop synchronizers, so they
have no hold check and only a bound from the pin of 1,882 ps and 8,000 ps, which ignores the
clock latency.

Power
-----

The supply pins are the M9 straps of ``VDD`` and ``VSS``. Over the tile columns M9 runs in
pairs of 1.6 um straps, 1.0 um apart, every 10 um, and over the spine in pairs of 4.0 um
straps at the same pitch. M8 runs in pairs of 1.6 um straps every 10 um across the whole block. Each tile
puts its supplies on M6 straps, which the top joins through M7.

The block is fed from the chip's bump array above it, and its IR-drop figures assume that array.
The bumps are 16 um pads in four columns at x = 34.6, 76.6, 101.9 and 143.9 um, over the middle
of each tile column and of each SRAM stack, in rows 20 um apart from y = 20 um. The rails
alternate along a column and between neighbouring columns, starting with ``VDD`` at
x = 34.6 um, y = 20 um, so each rail has a bump every 40 um in every column and every SRAM has
feed points of both rails above it. Every pad covers a strap of its rail, and sign-off takes one
feed point on each such strap under the pad.

The static IR-drop limit is 2.5% per rail from the bumps to every cell of the block. It is
shared as 0.5% inside a tile and 2.0% from the bumps to the tile pins, the SRAMs and the top's
own cells, and the drops of the two levels add. The drop in the chip's own grid, package and
bumps is not part of it and is left to the chip.

.. list-table:: Static IR drop, sign-off at commit 49629ee (5 mW per SRAM)
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
   * - tile
     - 0.5%
     - 0.23%
     - 0.25%
   * - top
     - 2.0%
     - 1.04%
     - 1.67%
   * - sum
     - 2.5%
     - 1.27%
     - 1.92%

Scan
----

Scan is full, and every chain keeps to one clock domain, so there are no lockup latches. The
ASAP7 scan flop has only an inverted output, so a chain inverts the data at every stage and the
pattern arrives inverted or not according to the chain length.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - content
   * - 0 to 7
     - ``scan_in[i]`` to ``scan_out[i]``
     - ``clk``
     - the four chains of tile ``i`` and a share of the top's own registers
   * - 8
     - ``scan_in[8]`` to ``scan_out[8]``
     - ``cfg_clk``
     - the configuration domain

In the final netlists of commit 49629ee the nine chains hold 79 to 3,319 flops, 24,985 in all,
and each tile has four chains of 613 to 615 flops.

Shift runs both clocks at 100 MHz with ``scan_en`` high, and capture pulses the functional
clocks with ``scan_en`` low. The tester must change ``scan_en`` only while both clocks are
stopped low, and must not raise either clock until 9.41 ns (ten core periods) after the change.
For example, a tester that stops the clocks low, changes ``scan_en`` and restarts them 20 ns
later meets the rule. The scan shift simulation drives ``scan_en`` this way and fails on any
rising edge that comes too soon.

``scan_en`` reaches every scan flop and clock gate of the block, and the block's flow gives it a
ten-cycle multicycle path at the core clock on the basis of this rule. The Liberty views carry
its arcs as single-cycle checks, and its setup arc can be longer than a core period, so the
chip's timing must give ``scan_en`` the same multicycle path (``-setup 10``, ``-hold 9``).

Resets and register port
------------------------

``rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins, and may be asserted
and released in any order. Both clocks must run while a reset is low. ``cfg_clk`` may stop
while ``cfg_req`` and ``cfg_ack`` are both low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - a reset of this domain alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - stops the streams (no ``det<i>_valid``, sample inputs ignored, buffers emptied), returns
       settings, status and counters to their defaults and clears the tiles. A register-port
       transfer that the core had already taken completes with its data, and a request that is
       waiting when the reset ends is served after it.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - clears the configuration side of the handshake, so ``cfg_ack`` and ``cfg_rdata`` fall.
       The core drops a request in flight when it sees the request fall. Settings and streams
       are not affected.

After its own reset ends, the core takes no request for 64 core cycles (60.2 ns), and a request
raised in that time waits. The register port is a four-phase request and acknowledge handshake
on ``cfg_clk``. Its timing, register map and the outcome of each reset during a transfer are in
the interface description.

Hand-off views
--------------

``make handoff`` builds the views of both levels from the databases after Vt recovery
(``build/gtr_tile/vt``, ``build/gtr_top/vt``) into ``build/handoff/gtr_tile`` and
``build/handoff/gtr_top``. ``HANDOFF_TILE_SOURCE`` and ``HANDOFF_TOP_SOURCE`` point it at
other databases, and ``HANDOFF_THREADS`` (4) sets the threads of each session. It builds no
database and stops on a missing one. The views are built, never committed.
``build/handoff/MANIFEST.tsv`` names every file with its SHA-256 checksum, the database it came
from with that database's checksum, the commit and whether the working tree was clean.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - notes
   * - GDS
     - ``gtr_tile.gds``, ``gtr_top.gds``
     - The tile's GDS is the flow's stream of the recovered tile. The top is streamed again
       from its DEF with that tile merged in, and with each SRAM as the cell
       ``fakeram_256x64`` drawn from the kit's LEF (outline on 235/0, pins on 40/251 with their
       labels, no obstructions), because the kit ships no layout for it. The chip must
       replace that cell by name with the real macro before DRC and LVS.
   * - LEF
     - ``gtr_tile.lef``, ``gtr_top.lef``
     - Every routing layer up to the level's top one (M6 in the tile, M7 at the top) is blocked,
       with a window reaching 100 nm beyond each pin group, in which only the pins' own wires
       run. The top's supply pins are on M9 and the tile's on M6.
   * - Liberty
     - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - One corner in each session, from ``constraints/gtr_tile/abstract.sdc`` and
       ``constraints/gtr_top/views/abstract.sdc``, which have no driving cell, because
       ``write_timing_model`` would count the clock port's driver into every arc. The arcs hold no on-chip-variation derate. ``scan_en`` is left free, so its
       arcs are those of both modes. The top's views use the tile's views of the same
       hand-off, and the kit's single typical SRAM model at every corner.
   * - netlist
     - ``<level>.v``, ``<level>_pg.v``
     - The netlist without supply pins leaves out filler and tap cells, and the one with
       ``VDD`` and ``VSS`` lists every instance. The top instantiates ``gtr_tile`` and
       ``fakeram_256x64`` as cells.
   * - SPEF
     - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ASAP7 has one set of extraction rules, so the three files hold the same parasitics
       and differ only in their date line.
   * - SDC
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - Written by ``write_sdc`` from the committed mode SDC, read on the database with its
       SS and FF parasitics, so the port budgets name their reference register.

Every figure that involves the SRAM rests on the platform's typical-only ``fakeram_256x64``
model. Sign-off derates that model by 10% on each side, and the figures are estimates.

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - what changed
   * - 1.0
     - f41fe11
     - first release: both levels, base and Vt-recovered, signed off in release run release-1
   * - 1.1
     - f49afa6
     - functional ECO of the tile: the false-lock indicator of the specification's section of
       that name, which gives a track at the Mueller and Muller false lock zero weight and moves
       its phase by half a UI. No port, pin, register of the register map or outline changes;
       the tile's new cells stand in free sites of the recovered tile and the top's own cells and
       wires are those of release 1.0's recovered top. The hand-off views are built from the ECO
       databases (``build/handoff_eco1`` at that commit).
       Signed off in release run release-1.1 with all six configurations; the ECO is described
       in ``doc/eco.rst``.

   * - 1.2
     - 42eeb1e
     - both levels laid out again from RTL that holds the false-lock indicator and two mends: the
       register port's request register falls whenever ``cfg_req`` is low, so a request register
       that powered up set is never served when ``cfg_rst_n`` comes late, and the average update
       is formed at P9 with one value of ``A``, so a change of RELIABILITY at a stop acts on the
       waiting samples as specified. Ports, pins, register map and outlines are those of 1.0. The
       hand-off views are built from the recovered databases (``build/handoff``). Release 1.1's
       ECO files are kept in ``eco/release-1.1`` and run at commit f49afa6.

Between 1.0 and 1.1 the register SLICE_LEVEL also sets the indicator's band floor and THRESHOLD
its top, and WEIGHT_ZERO shows a track with the indicator set as zero weight (interface
description). A tape whose tracks sit near the false lock after a cold start reaches lock sooner.
From 1.2 a master must still hold ``cfg_req`` until ``cfg_ack`` rises: a request withdrawn
earlier may or may not be performed, and is never performed while the core is in reset.

Open items
----------

Release 1.2 (commit 42eeb1e) is laid out again at both levels from the mended RTL (sign-off run
r12-signoff). The items below concern integration, and the README lists the rest.

- In sign-off run r12-signoff every port register of both levels is clocked within 47.05 ps of
  its level's mean at SS, TT and FF (sign-off ``clocks``), so the port budgets above hold as stated.
- The clock figures above come from earlier runs. The Liberty views of the hand-off carry the
  insertion delay of both clocks at each corner and are the reference.
- The IR figures above come from commit 49629ee. Sign-off run r12-signoff gives the worse rail's
  drop in its run record.
