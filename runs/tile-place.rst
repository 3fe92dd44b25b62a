Tile placement runs
===================

Runs tile-place-0 to tile-place-2 in ``runs/runs.csv``, all at 941 ps, SS, 5% OCV and 28 ps
setup uncertainty, with scan flops and clock gates, ideal clocks.

The first placement of the full tile missed setup by 653 ps::

    stage 5_2_place
    wns_ps -653.1
    tns_ps -171016.9
    cells 16406
    utilization_pct 64.8

The worst paths ran from the reliability average and the residual loop registers through chains
of about 40 cells of adders and saturation logic. We took the long stages apart by synthesizing
each unit alone and timing it at LVT SS. The reliability update at P9 took 887 ps. It now uses
``avg + ((e2 - avg) >>> A) = (avg (2^A - 1) + e2) >> A``, with ``avg (2^A - 1)`` formed beside P8,
so P9 is one addition and one shift. The loop at P11 computes the integrator and residual
candidates side by side with the shifted terms registered at P10, and P1 computes its phase sum
for the three saturation cases in parallel. The result bit for bit is unchanged, as the tile's
comparison with the model showed.

.. list-table::
   :header-rows: 1

   * - run
     - TAPS
     - WNS (ps)
     - TNS (ps)
     - cells
     - utilization
   * - tile-place-0
     - 12
     - -653.1
     - -171,017
     - 16,406
     - 64.8%
   * - tile-place-1
     - 12
     - +29.6
     - 0
     - 15,364
     - 62.2%
   * - tile-place-2
     - 16
     - +28.0
     - 0
     - 15,478
     - 62.1%

With ``TAPS = 16`` the tile synthesizes to 15,264 cells (2,061 um2), still well under the
23,000 planned, so the specification's planned size was corrected rather than the function
changed. Hold is not repaired before the clock tree, so the -9.7 ps of hold here is expected.
Not checked in these runs: parasitics from routing, the fast corner, and sign-off's own timing.
