Top clock tree and routing
==========================

Run top-route-1
---------------

The top of commit 101a69b, built on the tile of tile-route-2, went through the clock tree, global
and detailed routing, fill and GDS, and then into a sign-off run that was stopped once its first
results were read.

The clock tree serves the top's registers and clock gates. The tiles and SRAMs leave the clock
net before it is built. The tiles then get a balanced tree of their own up the spine, and the
register tree is delayed at its root until a tile's registers (its pin arrival plus the 194 ps of
insertion delay that the tile's SS view gives) meet the registers' mean::

    8 SRAM and 8 tile clock pins held back from the tree
    tile clock: insertion 194.4 ps, registers at 474.4 ps after 6 delay buffers at the root
      gen_tile\[0\].u_tile/clk at 275.7 ps

.. list-table::
   :header-rows: 1

   * - stage
     - WNS SS (ps)
     - hold FF (ps)
     - overflow
     - router violations
   * - clock tree
     - +12.0
     - +2.4
     -
     -
   * - global route
     - -0.1
     - +5.7
     - 0
     -
   * - detailed route
     - +18.1
     - +10.2
     - 0
     - 0
   * - final (extracted)
     - +5.0
     - -41.4
     - 0
     - 0

The final stage missed hold by 41 ps at FF on 408 endpoints, all on paths out of the tiles. Their
launching clock reached the tile pins at 158 ps at SS, against 275 ps after the tree. The nets of
the tiles' tree had almost no capacitance in the SPEF (0.9 fF on an 80 um trunk net), and
sign-off's own extraction said the same::

    fail SS: 22 of 29205 loaded nets have no or partial parasitics (unrouted or open?):
      tile_clock_root, tile_clock_1, tile_clock_2, tile_clock_3, tile_clock_4 and 17 more

Those nets had been given the names of the buffers that drive them, and the SPEF name map holds
nets and cells in one list. The same names stopped sign-off's netlist reader::

    ERROR: Cannot add cell `\clock_root_delay2825' because a signal with the same name was
      already created

The run also showed three other faults:

- Five inputs (``cfg_req``, ``cfg_rst_n``, ``rst_n``, ``det0_ready``, ``det3_ready``) reach logic
  without a buffer, since synthesis buffers only the outputs.
- Eight pins exceed the 320 ps slew limit at SS, on ``track_enable`` nets to the tiles that
  detailed routing made longer than global routing had estimated.
- Two register clock pins reach 60.03 ps of slew at TT (limit 60), on a leaf net that also
  carries an SRAM clock pin, and 15 of 654 port registers lie more than 47 ps from the mean
  clock arrival at SS. The early ones are the output buffers' clock gates (377 to 427 ps),
  the late ones the feeders' registers at the west edge (up to 540 ps, mean 456 ps).

Fixes for the next run: nets of the own trees are named apart from their cells, every input that
reaches logic gets a buffer at the floorplan, the flow repairs slew to 250 ps, and each SRAM gets
its own clock buffer beside its leaf buffer. The port-register skew is not addressed yet.

Run top-route-2
---------------

Commit a59cf2b, with the fixes above. The tiles' tree and the register tree met at SS after the
tree (tiles' registers at 494 ps, the top's mean at 491 ps). Hold repair after the tree stopped
with 1,974 endpoints short at FF (RSZ-0064), where the feeder registers at the west edge are
clocked up to 80 ps after the mean, and the repair at global route closed them. Global routing
had no overflow, and detailed routing ended with no violation in 43 minutes at 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS SS (ps)
     - hold FF (ps)
   * - clock tree
     - +12.0
     - -32.1
   * - global route
     - +0.5
     - +3.4
   * - detailed route
     - +19.9
     - +8.8
   * - final (extracted)
     - +11.9
     - -21.9

Sign-off of this database passed electrical, clocks (port-register skew and clock slew included),
DRC, LVS, routing, parasitics, power (144.6 mW at TT), IR drop, gate-level simulation, coverage and
mutants. It listed 546 unlisted crossings of the register port, which now have entries
(synchronizers for request and acknowledge, qualified data both ways), and compared the tiles'
scan inputs, which the chains now drive, with the synthesized ties; they are held at 0 for the
comparison, since a tile reads them only while ``scan_en`` is high. Its timing missed by little::

    fail setup/func/SS: -0.00142 ns, det6_ready to gen_tile[6].u_buffer.u_output.u_head_gate.gate/ENA
    fail hold/func/FF: -0.005447 ns, ...track_samples[4]_reg/QN to gen_tile[3].u_feeder.west_data[2]_reg/SI;
      13 of 12338 endpoints miss

The timing ECO round (``make top-eco``) repairs setup and hold on the extracted database and
routes the touched nets again. The first round repaired 169 hold endpoints with 107 buffers
(32 minutes, no router violation), after which sign-off passed hold and clocks and still missed
setup by 2.1 ps on the same ``det6_ready`` path, which the flow's own timing read as met. A hold
buffer in front of the port's input buffer drives a long wire there (61 ps). The second round
repaired setup to within 25 ps of the clock by sizing and Vt alone (79 cells), since buffering
on the routed database stopped with RSZ-0074, and then hold with 97 buffers. It routed without
violation in 34 minutes. Sign-off of the ECO database then passed every check::

    PASS  slack        36 of 36 items passed
    SIGNOFF PASS gtr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off, ECO database)
     - value
   * - setup at SS
     - +10.7 ps (det6_ready to an output buffer's clock gate)
   * - hold at FF
     - +1.1 ps
   * - port-register skew at SS
     - 39.5 ps (at most 47.05)
   * - IR drop, VDD and VSS
     - 1.04% and 1.67% (at most 2%)
   * - power at TT, workload
     - 144.6 mW (each tile counted at its own 8.91 mW)
   * - mutants
     - 28 of 30, 16 of 20 control (the prover was stopped for memory)

The flow's own timing of the ECO database still reads hold at FF 9 ps short on two feeder inputs
(``smp0_valid``, ``smp4_valid``), which sign-off passes. The two timers differ in extraction and in
how the port budget is referred, and sign-off is the one that counts.

Vt recovery of the top
----------------------

``make top-vt`` on the ECO database moved 2,873 cells from LVT to RVT.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - RVT share of logic cells
     - 22.9%
     - 33.0%
   * - SLVT share
     - 1.1%
     - 1.1%
   * - leakage at TT, whole top with the tiles and SRAMs as their views give it
     - 1.0668 mW
     - 1.0633 mW
   * - setup at SS (flow)
     - +24.3 ps
     - +15.7 ps
   * - hold at FF (flow)
     - -9.0 ps
     - -6.6 ps

The top's own logic leaks little next to the SRAM models, so the saving is small.
