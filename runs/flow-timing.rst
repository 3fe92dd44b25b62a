Flow timing against sign-off
============================

The flow's own final report of the top had read hold at FF 9 ps short on two feeder inputs
(``smp0_valid``, ``smp4_valid``) where sign-off read +1.1 ps (run top-route-2). The port budgets
count from a reference register, the one whose clock arrives nearest the mean arrival of the
registers (``at_mean_arrival``). The flow read the SDC before the SPEF, so it chose that register
with no wire parasitics. On the extracted layout the chosen register can sit well away from the
mean, and every port path then moves by the difference. Sign-off extracts first and reads the
SDC after. Since commit 7db343d every extracted session of the flow (final stage, timing ECO,
Vt recovery, tile views) reads the SPEF first.

The comparison below was made with ``runs/flow-timing/compare.tcl`` on the top's ECO database of
the clean run (commit a98835f, ``build/gtr_top/eco``), in three ways: the earlier order with SS
and FF loaded (``sdc_first``), the flow's order now (``spef_first``), and one corner in each
session (``one_corner``), which is how sign-off reads it. Slack in ps; hold at FF, setup at SS.

.. list-table::
   :header-rows: 1

   * - endpoint
     - sdc_first
     - spef_first
     - one_corner
   * - reference register, ``clk``
     - ``gen_tile[5]...first_data[19]_reg``
     - ``gen_tile[3]...write_pointer[5]_reg``
     - SS ``u_normalizer.scaled_error[17]_reg``, FF ``coast_length[6]_reg`` (as sign-off)
   * - worst hold, ``track_samples[22]_reg`` of tile 4
     - 0.6
     - 0.6
     - 0.6
   * - worst setup, ``frequency[11]_reg``
     - 15.7
     - 15.7
     - 15.7
   * - ``smp0_valid``, hold / setup
     - 66.4 / 192.4
     - 25.8 / 252.0
     - 25.9 / 254.0
   * - ``smp4_valid``, hold / setup
     - 53.5 / 230.9
     - 12.9 / 290.5
     - 13.0 / 292.5
   * - ``det6_ready``, hold / setup
     - 65.2 / 121.9
     - 24.5 / 181.5
     - 24.6 / 183.4
   * - ``det2_ready``, hold / setup
     - 64.9 / 122.2
     - 24.3 / 181.7
     - 24.4 / 183.7

Sign-off of the same database read setup +15.691 ps and hold +0.6 ps, and the flow's final
report (``spef_first``) read +15.7 and +0.6. At the tile the final report read +22.0 and +6.5
ps, sign-off +22.04 and +6.48 ps. With the old order the register chosen sat behind a detector
clock gate 57 ps after the mean, which moved every port path by about 40 ps at FF and 60 ps at
SS. With the new order the port paths stay within 2 ps of the one-corner reading. The flow loads
both corners at once, so it can pick another reference register than sign-off, which picks one
for each corner; on this database the difference was at most 2 ps. The repairs keep their hold
margin of 6 ps at the top and 12 ps in the tile over that.

Not compared: the shift mode, and endpoints inside the tiles at the top (the tiles are timed by
their views in the flow and flat in sign-off).
