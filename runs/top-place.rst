Top placement run
=================

Runs top-place-0 and top-place-1 in ``runs/runs.csv``: the top with the eight placed tiles as
abstracts (LEF and Liberty of tile-place-2) and the eight SRAMs, at 941 ps, SS, 5% OCV.

After global placement the top missed setup by 71.6 ps on the global loop filter
(``global_ki`` to ``frequency``), where the variable shift by ``GKI``, a subtraction, a
saturation, a second subtraction and a second saturation all fall in cycle 10 of the loop. The
flow then had no setup repair before the clock tree. We added ``repair_timing -setup`` with a
30 ps margin to the placement stage, which left one endpoint.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - cells
   * - top-place-0
     - global placement
     - -71.6
     - 
     - 
   * - top-place-1
     - placement with setup repair
     - -13.6
     - -13.6
     - 29,908

One endpoint is left, in the normalizer's second Newton product (``correction`` to
``result_product_low``). It misses by less than 5% of the clock period (47 ps) and is listed as
open. The die is 180.5 x 283.2 um with channels of 8.0 um; ``checks/floorplan.tcl`` passed 13 of
13 items on this database. Not checked: routing, the clock tree, hold and IR drop.
