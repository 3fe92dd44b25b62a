Halling-GTR integration notes
=============================

These notes are for the chip team that places ``gtr_top``. The ports and registers are in the
interface description and the function in the specification.

Views
-----

The flow writes the tile's views under ``build/gtr_tile/views/``: LEF and Liberty at SS, TT and
FF. Each Liberty view is written in a session with only its own corner loaded, from an SDC
without a driving cell on the clock port, so the fast view carries the fast clock-to-output and
does not hide hold at the level above. The top is built with these views.

Clocks and resets
-----------------

``clk`` runs at 941 ps and ``cfg_clk`` at 8 ns, with no phase relation between them. Both enter
on the south edge near the spine. The two domains meet only in the register port, whose
crossings are two-flop synchronizers on the request and acknowledge with held address, data and
read data, so no timing relation between the clocks is needed. The SDC bounds those paths with
``set_max_delay -ignore_clock_latency`` and leaves hold unchecked on them.

``rst_n`` and ``cfg_rst_n`` are asynchronous at the pins and may be asserted and released in any
order. Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``cfg_rst_n`` for at least 4
``cfg_clk`` cycles, with both clocks running. The core ignores the register port for 64 cycles
after its reset ends, so the port can be used from about 70 ns after the later reset ends.

Port timing
-----------

The sample inputs are budgeted for an arrival 425 ps after the clock, for the analog front end
beside the west edge. The detector outputs are required 470 ps before the next edge and
``det<i>_ready`` arrives 470 ps after the clock, on the east edge. The register port has half the
configuration period on each side. All budgets count from the mean clock arrival at the
registers, and every port is driven by ``BUFx4_ASAP7_75t_R`` and sees 4 fF in the constraints.

Scan
----

Scan is full, with nine chains at the top (``scan_in[8:0]``, ``scan_out[8:0]``): eight core
chains through the tiles and one configuration-domain chain. Chains keep to one clock domain.
The ASAP7 scan flop has only an inverted output, so a chain inverts the pattern according to its
length. Shift runs both clocks at 100 MHz with ``scan_en`` high, and capture pulses them with
``scan_en`` low.

``scan_en`` is not timed as a single-cycle signal. The tester must change it only while both clocks
are stopped, and must restart neither clock until at least ten core periods (9.41 ns) after the
change. The flow gives the ``scan_en`` fan-out a ten-cycle multicycle path at the core clock on
this basis, and sign-off holds ``scan_en`` constant in each mode, so nothing else times its
changes. For example, a tester that stops the clocks low, changes ``scan_en`` and restarts 20 ns
later meets the rule. The scan shift simulation drives ``scan_en`` this way and fails on any rising
clock edge that comes too soon.

Power
-----

The top routes signals on M1 to M7, and M8 and M9 carry power. The block is fed from the bump
array over it that the specification describes, with feed points of both rails over each SRAM
stack. The static IR-drop budget is 2.0% from the bumps to the tiles, the SRAMs and the top's own
cells, and 0.5% inside each tile. The chip's own drop to the bumps comes on top of these.

Memories
--------

The eight SRAMs are the platform's ``fakeram_256x64``, which has a typical timing view only. Its
timing is derated by 10% in sign-off, and every figure that depends on it is an estimate.
