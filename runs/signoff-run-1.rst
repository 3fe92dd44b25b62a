Sign-off run 1: one make signoff from a clean checkout
======================================================

The run started at 15:12 in a fresh clone of commit a98835f with an empty ``build/``::

    make -k -j 3 signoff FLOW_THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=4 CHECK_THREADS=4 \
      SIGNOFF_FLAGS=--record

Its sign-off of the top failed three items, so the top's timing round was fixed and
``make signoff`` was called again on the same build at 6819876 (17:58) and at 9fa7184 (19:34).
Every stage stamp is a hash of its inputs, so each call rebuilt only the top's timing rounds and
what follows them; synthesis, floorplan, placement, clock tree and routing of both levels come from
the first call. The second call's signoff of the tiles repeated the first one's verdicts, and the
third call left them out (``-o``).

Stage times
-----------

.. list-table:: Seconds, from the stage logs
   :header-rows: 1

   * - stage
     - tile
     - top
   * - synthesis
     - 15
     - 16
   * - floorplan, power, scan
     - 23
     - 25
   * - global placement, placement
     - 60
     - 184
   * - clock tree
     - 51
     - 236
   * - global route
     - 204
     - 681
   * - detailed route
     - 645
     - 2,795
   * - final stage and GDS
     - 44
     - 92
   * - views, one session a corner
     - 47
     - 
   * - first timing round (as at 6819876), final, GDS
     - 
     - 2,491, 90, 13
   * - second timing round (eco2), final, GDS
     - 
     - 2,137, 70, 9
   * - Vt recovery, final, GDS
     - 153, 36, 4
     - 199, 73, 9

Sign-off verdicts
-----------------

::

    SIGNOFF PASS gtr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gtr_tile_vt: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    a98835f:  SIGNOFF FAIL gtr_top (not signed off): 27 passed; failed: clocks, electrical
    6819876:  SIGNOFF FAIL gtr_top (not signed off): 27 passed; failed: slack, clocks
    9fa7184:  SIGNOFF FAIL gtr_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

At a98835f the top failed three items. Port buffers: 241 detector data outputs were driven
straight by the output buffers' two-input selects, whose setup repair had taken the synthesized
buffers. Slew: one pin at 350 ps at SS (320 allowed); the flow read 83 pins over its own 250 ps on
the long wires to the east edge. Port skew: 256 entry registers of detector streams 5 and 6 and
one scan register arrived up to 64 ps after the mean (47.05 allowed)::

    fail port_skew/func/SS/clk: 0.063661 ns (at most 0.04705), gen_tile[6].u_buffer.u_output.second_data[2]_reg/CLK at 0.5136, mean 0.4499; 257 of 1173 port registers over

The tree builder balances a clock gate's clock pin with the registers, so the registers behind a
gate get the gate and its own two-level tree on top. The timing round now buffers every output that
no buffer drives (274), moves the clock pin of each detector clock gate whose registers are more
than 25 ps late one buffer up the tree (4 gates), and runs repair_design before the repairs. At
6819876 electrical and all but one port register passed, but the rerouting of 850 nets, clock nets
among them, left hold 4.3 ps short at SS on the drops counters' scan paths, which the round's
repair had judged on estimates for the moved pins. A second round (``eco2``) repairs hold on the
parasitics of that routing with 132 buffers. At 9fa7184 only port skew fails::

    fail port_skew/func/SS/clk: 0.064737 ns (at most 0.04705), gen_tile[1].u_buffer.u_packer.gen_track[3].track_samples[25]_reg/CLK at 0.5138, mean 0.4491; 1 of 1173 port registers over
    fail port_skew/func/TT/clk: 0.047281 ns (at most 0.04705), ...; 1 of 1173 port registers over

The recovered top failed the same register and, besides, ``macros``::

    SIGNOFF FAIL gtr_top_vt (not signed off): 28 passed; failed: macros, clocks; not applicable: antenna, rebuilt, faults, record
    fail lef/gtr_tile: 4 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP

Its configuration named the recovered tile's LEF, whose implant obstructions differ from the base
tile's abstract with which the top was placed and routed. It now names that abstract, with the
recovered tile's Liberty and GDS. Run with that configuration (commit 3bbc9bf and later), the
check passes on the same databases::

    signoff run signoff/gtr_top_vt.toml --only macros -j 4 --out build/signoff/check_macros_vt
    PASS  macros       11 of 11 items passed, 78 s

The recovered top's whole sign-off was not run again after that change. Its setup at SS is +7.1 ps and hold at FF +5.1 ps, with 3,542
cells resized and none added or moved.

That register is the first flop of scan chain 2, fed by ``scan_in[2]``, behind a packer clock gate
that the round did not look at. It stands in ``signoff/pending``.

.. list-table:: Per level, final databases
   :header-rows: 1

   * - figure
     - tile
     - top (eco2)
   * - setup WNS at SS (sign-off)
     - +22.0 ps
     - +15.7 ps
   * - TNS
     - 0
     - 0
   * - hold WNS at FF (sign-off)
     - +6.5 ps
     - +5.2 ps
   * - global-route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0 (both timing rounds)
   * - DRC (sign-off)
     - pass
     - pass, 3 of 3
   * - static IR drop, worse rail
     - 0.25%
     - 1.18%
   * - power at TT, workload
     - 8.91 mW
     - 144.5 mW
   * - mutants
     - 30 of 30, 18 of 20
     - 29 of 30, 16 of 20

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state run
     - FOURSTATE PASS (1,568 detector words, no unknown output)
   * - floorplan and scan targets, final databases
     - tile 11 of 11, top 14 of 14 (outline, utilization 65.7%, 9 chains traced)
   * - flat timing, base pair
     - PASS: func SS setup +15.7 ps, func FF hold +5.2 ps, shift SS +788.2 / +19.9 ps, shift FF hold +6.1 ps
   * - flat timing, recovered pair
     - PASS: func SS setup +7.1 ps, func FF hold +5.1 ps
   * - clock levels, both pairs
     - PASS: every tile copy within 47 ps of the top registers' mean at SS and FF
   * - Vt mix
     - PASS: tile SLVT 0.5%, RVT 6.0% to 33.0%; top SLVT 1.4%, RVT 20.6% to 33.0%
   * - hand-off views
     - built, ``build/handoff/MANIFEST.tsv``
   * - scan shift, final netlists
     - PASS: tile 4 chains of 613 to 615 flops (2,458), top 9 chains of 79 to 3,333 flops (25,001),
       loaded, captured and unloaded at scan_out
   * - IR sum, base and recovered pair
     - PASS: tile and top within 2.5% on VDD and VSS

At a98835f the scan shift step stopped before it ran: it and the flat timing step started in the
same second, and both sub-makes wrote the same stage stamp through one temporary file. The stamp
now uses a temporary file per process (3a67c5c).

Flow timing against sign-off is compared in ``runs/flow-timing.rst``. The recovery tables are in
``doc/recovery.rst``.
