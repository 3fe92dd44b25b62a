Tile clock tree and routing
===========================

Run tile-route-1 in ``runs/runs.csv``: the placed tile of tile-place-2 through the clock tree,
global and detailed routing, fill and GDS, and then a whole ``signoff run`` of the tile.

Before repair the clock tree left the tile 22.4 ps short of setup at SS and 50.4 ps short of hold.
Timing repair after the tree, with the SDC sourced again so that port budgets follow the tree,
brought both back::

    stage 6_cts_before_repair  wns_ps -22.4  hold_wns_ps -50.4
    stage 6_cts                wns_ps 13.7   hold_wns_SS_ps 30.7  hold_wns_FF_ps 10.5

Global routing had no overflow on any layer, and detailed routing ended with no violation::

    M1 ... M6    Total Overflow 0
    router violations: 0

.. list-table::
   :header-rows: 1

   * - stage
     - WNS SS (ps)
     - hold FF (ps)
     - cells
     - utilization
   * - clock tree
     - +13.7
     - +10.5
     - 16,581
     - 65.6%
   * - global route
     - +3.6
     - +12.0
     - 16,625
     - 65.7%
   * - final
     - +22.5
     - +6.5
     - 15,954 logic cells, 2,360 um2
     - 

SLVT is 0.5% of the logic cells and RVT 6.0%.

Sign-off of the routed tile passed placement, size, grid, LVS, crossings, parasitics, slack (30 of
30 items), corners, routing, constrained, clocks, exceptions and sdc. It failed:

- structure and electrical: each ``scan_out`` port keeps a second driver, the RTL's port buffer fed
  by a tie cell, which the chain stitching leaves in place;
- equiv: 3 of 52 outputs and 22 of 2458 registers differ from the synthesized netlist
  (``err_sum[14]``, ``err_sum[15]``, ``err_weight[8]`` and ``filter.group_sum[0]``);
- power and ir: the workload fails on the final netlist, as the equivalence failure predicts.

The equivalence failure is a defect of the back end, not of the RTL, since the bench passes on the
RTL and the synthesized netlist. Running sign-off's equiv on each stage's database narrows it to
the stage that places the cells and stitches the chains::

    4_scan.odb       PASS  equiv  5 of 5 items passed
    5_1_global.odb   FAIL  equiv  3 of 5 items passed (the same 3 outputs and 22 registers)
    5_2_place.odb, 6_cts.odb, 7_2_route.odb: the same failure

A comparison of the two databases pin by pin, following each input back through buffers to its
driving cell, found no change of connection or of cell function apart from the buffers that
placement removes and the scan wiring (scan inputs, scan enable tree, scan-out ports). The fault
therefore lies in the scan wiring of that stage, most likely in how the last stage of a chain is
joined to its ``scan_out`` port, which also leaves the second driver on each port. It is not
fixed in this run. The
rest of the run then finished: DRC and mutants passed, the RTL comparison failed on the same
registers, and gate-level simulation passed on the synthesized netlist and failed on the final one
from every start, so the fault is the back end's::

    PASS  drc          3 of 3 items passed
    FAIL  rtl          3 of 52 outputs differ from the RTL: err_sum[14], err_sum[15], err_weight[8]
    FAIL  gatesim      13 of 24 items passed
    SIGNOFF FAIL gtr_tile (not signed off): 19 passed

Run tile-route-2
----------------

The stitching now leaves the RTL's output buffer on each ``scan_out`` port and feeds it from the
chain's last stage, where it used to move the port onto the last stage's net. We did not trace how
the old joining reached ``filter.group_sum[0]``. With the new one, equiv passes on the globally
placed database and on the final one, and the rest of the flow is unchanged::

    5_1_global.odb   PASS  equiv  5 of 5 items passed
    6_final.odb      PASS  equiv  5 of 6 items passed (the sixth is the stale pending row)

Every sign-off check of the tile then passed except record, which needs a run with ``--record``
(IR drop 0.25% against 0.5%, 8.91 mW at TT on the workload, mutants 30 of 30 and 18 of 20 control,
coverage passed).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS SS (ps)
     - hold FF (ps)
     - cells
   * - clock tree
     - +13.7
     - +10.5
     - 16,577
   * - global route
     - +3.6
     - +12.0
     - 16,620
   * - final
     - +22.0
     - +6.5
     - 15,949 logic cells, 2,360 um2

The two control mutants that survive (reset of ``detector.decision_ring`` and of
``filter.slip_direction``) are listed in the verification plan.

Vt recovery of tile-route-2
---------------------------

``make tile-vt`` swaps LVT cells with at least 60 ps of setup slack for their RVT twins in batches
of 400, and tries a batch that breaks timing again in halves. Three single cells stayed at LVT.
The swap keeps every footprint and pin, so the routing is untouched and sign-off's frozen check
passes on placement, logic, clock tree and pins (``signoff/gtr_tile_vt.toml``).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - RVT share of logic cells
     - 6.0%
     - 33.0%
   * - LVT share
     - 93.5%
     - 66.5%
   * - SLVT share
     - 0.5%
     - 0.5%
   * - leakage at TT
     - 0.0189 mW
     - 0.0136 mW
   * - setup at SS
     - +22.0 ps
     - +16.7 ps
   * - hold at FF
     - +6.5 ps
     - +6.5 ps
